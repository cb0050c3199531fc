// Two banks of decided symbols, written newest first by the traceback and read in beats of eight
module mlse_reorder_store #(
  parameter int ENGINES = mlse_pkg::ENGINES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      write_enable,
  input  logic                      write_bank,
  input  logic [5:0]                write_position,
  input  logic [ENGINES-1:0][1:0]   write_symbols,
  input  logic                      read_bank,
  input  logic [2:0]                read_window,
  input  logic [2:0]                read_beat,
  output logic [15:0]               read_symbols
);

  localparam int DECIDED_STEPS = mlse_pkg::DECIDED_STEPS;

  logic [ENGINES-1:0][DECIDED_STEPS-1:0][1:0] store [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                                       bank_write;
    logic                                       gated_clk;
    logic [ENGINES-1:0][DECIDED_STEPS-1:0][1:0] held;

    assign bank_write = write_enable && write_bank == b;

    mlse_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (bank_write | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (bank_write) begin
        for (int e = 0; e < ENGINES; e++) begin
          held[e][write_position] <= write_symbols[e];
        end
      end
    end

    assign store[b] = held;
  end

  // beat j of a window holds steps 12 + 8j to 19 + 8j, oldest in bits 1:0
  logic [ENGINES-1:0][DECIDED_STEPS-1:0][1:0] bank_symbols;
  logic [DECIDED_STEPS-1:0][1:0]              window_symbols;

  assign bank_symbols = store[read_bank];
  assign read_symbols = window_symbols[8*read_beat +: 8];

  always_comb begin
    window_symbols = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (read_window == 3'(e)) begin
        window_symbols = bank_symbols[e];
      end
    end
  end

endmodule
