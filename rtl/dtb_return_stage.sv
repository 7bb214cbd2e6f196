// One stage of a replay return chain
(* keep_hierarchy *)
module dtb_return_stage (
  input  logic [531:0] chain_in,
  input  logic [531:0] group,
  output logic [531:0] chain_out
);

  assign chain_out = chain_in | group;

endmodule
