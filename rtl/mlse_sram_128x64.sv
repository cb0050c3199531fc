// 128 x 64 single-port SRAM
//
// The macro's clock passes a clock gate that is open in the cycles with the chip enable high, so an idle
// macro takes no clock edge. With the chip enable low the macro neither reads nor writes and its read data
// holds, so the gate changes nothing that the macro does. The gate's test enable is the scan enable, as at
// every clock gate.
module mlse_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic macro_clk;

  mlse_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce_in),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
