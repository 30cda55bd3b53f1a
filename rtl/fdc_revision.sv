// Revision field of the ID register
//
// Each bit of the revision byte has a pair of tie cells side by side, one
// tie-high and one tie-low. The bit's net is on one cell of its pair, and the
// other cell's output is left open. A metal-only change moves a bit by moving
// its net to the other cell. The cells are instantiated here, as the SRAMs
// and clock gates are, and synthesis keeps them, so that no constant is
// folded into the read path.

module fdc_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    // The open output of the pair is left unread on purpose.
    // verilator lint_off UNUSEDSIGNAL
    if (REVISION[bit_index]) begin : g_high
      assign revision[bit_index] = high;
    end else begin : g_low
      assign revision[bit_index] = low;
    end
    // verilator lint_on UNUSEDSIGNAL
  end

endmodule
