logic         clk = 1'b0;
logic         rst_n;
logic         s_axis_cube_tvalid;
logic         s_axis_cube_tready;
logic [127:0] s_axis_cube_tdata;
logic         s_axis_cube_tuser;
logic         s_axis_cube_tlast;
logic         m_axis_det_tvalid;
logic         m_axis_det_tready;
logic [63:0]  m_axis_det_tdata;
logic         m_axis_det_tuser;
logic         m_axis_det_tlast;
logic         scan_en;
logic [111:0] scan_in;
logic [111:0] scan_out;

cfar_top dut (
  .clk                (clk),
  .rst_n              (rst_n),
  .s_axis_cube_tvalid (s_axis_cube_tvalid),
  .s_axis_cube_tready (s_axis_cube_tready),
  .s_axis_cube_tdata  (s_axis_cube_tdata),
  .s_axis_cube_tuser  (s_axis_cube_tuser),
  .s_axis_cube_tlast  (s_axis_cube_tlast),
  .m_axis_det_tvalid  (m_axis_det_tvalid),
  .m_axis_det_tready  (m_axis_det_tready),
  .m_axis_det_tdata   (m_axis_det_tdata),
  .m_axis_det_tuser   (m_axis_det_tuser),
  .m_axis_det_tlast   (m_axis_det_tlast),
  .scan_en            (scan_en),
  .scan_in            (scan_in),
  .scan_out           (scan_out)
);
