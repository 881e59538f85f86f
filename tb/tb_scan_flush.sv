// ----------------------------------------------------------------------------
// tb_scan_flush.sv    Scan shift of the gate-level netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_scan_flush;

  `include "scan_pattern.svh"

  localparam int CHAINS = 8;
  localparam time PERIOD = 40ns;

  logic              clock;
  logic              scan_enable;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  string samples [CHAINS];

  isaba_xcs dut (
    .core_clk     (clock),
    .fab_clk      (clock),
    .ring_clk     (clock),
    .core_rst_n   (1'b1),
    .fab_rst_n    (1'b1),
    .ring_rst_n   (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (1'b0),
    .req_data     (32'd0),
    .cmd_ready    (1'b0),
    .fab_slot     (8'd0),
    .fab_mfp      (1'b0),
    .ring_in_frame(1'b0),
    .ring_in_data (8'd0),
    .cmd_valid      (),
    .cmd_data       (),
    .req_ready      (),
    .req_done_valid (),
    .req_done_status(),
    .req_done_tag   (),
    .req_done_slot  (),
    .req_done_alt   (),
    .fab_map        (),
    .fab_page       (),
    .ring_out_frame (),
    .ring_out_data  ()
  );

  // First rising edge after the first sample
  initial begin
    clock = 1'b0;
    #(PERIOD / 2);
    forever #(PERIOD / 2) clock = ~clock;
  end

  // Levels as text
  function automatic string level(logic value);
    case (value)
      1'b0:    return "0";
      1'b1:    return "1";
      1'bz:    return "z";
      default: return "x";
    endcase
  endfunction

  // Sample, then drive, before each rising edge
  initial begin
    scan_enable = 1'b1;
    scan_in = '0;
    for (int k = 0; k < CHAINS; k++)
      samples[k] = "";

    #(PERIOD / 2);
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clock);
      for (int k = 0; k < CHAINS; k++)
        samples[k] = {samples[k], level(scan_out[k])};
      if (cycle < SHIFT_CYCLES)
        for (int k = 0; k < CHAINS; k++)
          scan_in[k] = SHIFT_PATTERN[k][cycle];
    end

    $display("scan_flush cycles %0d", SHIFT_CYCLES);
    for (int k = 0; k < CHAINS; k++)
      $display("scan_flush chain %0d %s", k, samples[k]);
    $display("scan_flush end");
    $finish;
  end

endmodule
