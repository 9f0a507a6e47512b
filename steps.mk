# A step keeps its log and result in its folder and never stops the others. A step
# whose prerequisite failed is not run and counts as failed.
# target prefix, folder, prefix of the command variables, width of the name column
define run_step
+@mkdir -p $(2); start=$$(date +%s); missing=""; \
for step in $(patsubst $(1)-%,%,$^); do \
  grep -qs '^passed' $(2)/$$step.result || missing="$$missing $$step"; \
done; \
if [ -n "$$missing" ]; then \
  echo "not run, because of:$$missing" > $(2)/$*.log; status=1; \
else \
  ( $($(3)_$*) ) < /dev/null > $(2)/$*.log 2>&1; status=$$?; \
fi; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ]; then result=passed; else result=failed; fi; \
echo "$$result $$seconds" > $(2)/$*.result; \
printf '$(1): %-$(4)s %s in %d s\n' $* $$result $$seconds
endef
