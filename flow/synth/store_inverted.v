// Flop that keeps the complement of its data, so that the kit's QN-only flops drive their loads without an inverter.
(* techmap_celltype = "$_DFF_P_" *)
module store_inverted (
  input  C,
  input  D,
  output Q
);

  wire stored;

  \$_DFF_P_ _TECHMAP_REPLACE_ (
    .C (C),
    .D (~D),
    .Q (stored)
  );

  assign Q = ~stored;

endmodule
