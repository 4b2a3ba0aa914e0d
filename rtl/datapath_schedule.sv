// Pipeline schedule common to the datapath and the MAC array
package datapath_schedule;

  localparam int PRODUCTS = 216;
  localparam int TREE_STAGES = 3;

  // Cycles after slot_start (cycle 0); a stage loads at the end of its cycle
  localparam int MAC_FETCH = 6;
  localparam int MAC_START = 11;

  function automatic int slot_cycles(input int lanes);
    return (PRODUCTS + lanes - 1) / lanes;
  endfunction

  function automatic int larger(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // Layer-2 window load: after the last layer-1 accumulation, and after the
  // previous slot's last layer-2 operand fetch
  function automatic int hidden1_load(input int lanes);
    return MAC_START + larger(35 / lanes + TREE_STAGES + 2, 179 / lanes - 1);
  endfunction

  // Layer-3 window load, likewise
  function automatic int hidden2_load(input int lanes);
    return MAC_START + larger(179 / lanes + TREE_STAGES + 2, slot_cycles(lanes) - 2);
  endfunction

  // First cycle in which the noise estimate is registered
  function automatic int noise_ready(input int lanes);
    return MAC_START + slot_cycles(lanes) + TREE_STAGES + 2;
  endfunction

endpackage
