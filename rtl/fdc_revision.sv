// Revision field of the ID register

module fdc_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Give each bit a tie-high and a tie-low cell side by side
  // The bit's net is on one cell of its pair, so a metal-only change can move
  // the bit by moving its net. The cells are instantiated, as the SRAMs and
  // clock gates are, and kept by synthesis, so that no constant is folded
  // into the read path.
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
