// Mutant 95, end flag taken without accept
// control engine: sim
// control depth: 9000
// stimulus: lane_drop_stimulus.sv
