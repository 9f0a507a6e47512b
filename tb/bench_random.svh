// random numbers, seeded from +seed so that a run repeats whatever the simulator's seed
int unsigned random_state = 32'h2545f491;

function automatic int unsigned next_random();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

function automatic int unsigned random_below(int unsigned limit);
  return next_random() % limit;
endfunction
