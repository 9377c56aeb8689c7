// Metal-programmable constant bit

module rre_metal_const #(
    parameter VALUE = 1'b0
) (
    output wire value
);

    (* keep *) wire tie_high;
    (* keep *) wire tie_low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_tie_high (
        .H (tie_high)
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_tie_low (
        .L (tie_low)
    );

    // Strap the output to one tie. A metal-only change moves the strap to
    // the other tie, so both cells stay in the layout.
    assign value = VALUE ? tie_high : tie_low;

endmodule
