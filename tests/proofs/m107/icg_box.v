// The kit's clock gate as a box, for the one-clock form of the proofs of
// mutant 107, where scripts/m107_proof.py turns each gate into the enables
// of the flip-flops behind it
(* blackbox *)
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
endmodule
