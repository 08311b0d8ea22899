module pickaxe_walk_compare (
  input  logic         check_residue,
  input  logic         check_address_parity,
  input  logic         check_lockstep,
  input  logic         inject_lockstep,

  input  logic [126:0] a_word,
  input  logic [126:0] b_word,
  input  logic         a_residue,
  input  logic         b_residue,
  input  logic         a_parity,
  input  logic         b_parity,

  input  logic [62:0]  a_request,
  input  logic [62:0]  b_request,
  input  logic [60:0]  a_lookup,
  input  logic [60:0]  b_lookup,
  input  logic [87:0]  a_fill,
  input  logic [87:0]  b_fill,
  input  logic [60:0]  a_done,
  input  logic [60:0]  b_done,
  input  logic [37:0]  a_step,
  input  logic [37:0]  b_step,

  output logic         restart,
  output logic         residue_error,
  output logic         parity_error,
  output logic         lockstep_error
);

  logic step_mismatch;
  logic output_mismatch;

  // the step in the check stage, and every other output of the two walkers
  assign step_mismatch = a_word != (b_word ^ {126'b0, inject_lockstep});
  assign output_mismatch = (a_request != b_request) || (a_lookup != b_lookup) || (a_fill != b_fill) || (a_done != b_done) || (a_step != b_step);

  assign residue_error = check_residue && (a_residue || b_residue);
  assign parity_error = check_address_parity && (a_parity || b_parity);
  assign lockstep_error = check_lockstep && (step_mismatch || output_mismatch);

  // only a mismatch in the check stage can still stop its step, the others are only logged
  assign restart = residue_error || parity_error || (check_lockstep && step_mismatch);

endmodule
