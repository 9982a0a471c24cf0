// ---------------------------------------------------------------------------
// lane_step_bit.v : one hit-path address bit of the transition loop
// ---------------------------------------------------------------------------

// Kept as its own module so that synthesis maps each address bit to exactly
// one LUT4 between the TRANS read data and the TRANS address.
(* keep_hierarchy *)
module lane_step_bit (
    input  wire select,
    input  wire a,
    input  wire b,
    input  wire flip,
    output wire z
);

    assign z = (select ? a : b) ^ flip;

endmodule
