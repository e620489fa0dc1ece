// ==========================================================================
// cells_clock.v
// Clock wrappers mapped to kit cells
// ==========================================================================

// The mapped cell takes the wrapper's instance name, so constraints and
// scan scripts find it as u_<name>. synth.tcl retypes these cells to the
// primary threshold flavour.

module clock_gate (input clk, input enable, input test_enable, output gated_clk);
  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );
endmodule

// No multiplexer cell in the kit. Two AND gates and an OR are used, because
// case analysis on select then holds the unselected AND at 0 and the timer
// drops that clock. Through an AO22 it keeps both clocks.
module clock_mux (input clock0, input clock1, input select, output clock_out);
  wire select_n;
  wire pass0;
  wire pass1;

  INVx2_ASAP7_75t_R _TECHMAP_REPLACE_.select_inverter (
    .A (select),
    .Y (select_n)
  );

  AND2x2_ASAP7_75t_R _TECHMAP_REPLACE_.select0 (
    .A (clock0),
    .B (select_n),
    .Y (pass0)
  );

  AND2x2_ASAP7_75t_R _TECHMAP_REPLACE_.select1 (
    .A (clock1),
    .B (select),
    .Y (pass1)
  );

  OR2x2_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .A (pass0),
    .B (pass1),
    .Y (clock_out)
  );
endmodule
