// Traceback of all windows of a pass in parallel.
// It starts in the cycle after step 79 is written and reads the survivor words from step 79 down to
// step 13, one a cycle, taking each engine's best final state while the first read is out. Each
// returned word moves every window's state to the decision stored at it, and the states for steps 75
// down to 12 go to the claimed reorder bank, newest first. Word 12 is never read, because the state at
// step 12 already comes from word 13.
module mlse_traceback #(
  parameter int ENGINES = mlse_pkg::ENGINES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic                      start_ram,
  input  logic                      start_bank,
  input  logic [ENGINES-1:0][1:0]   final_state,
  input  logic [8*ENGINES-1:0]      read_data_0,
  input  logic [8*ENGINES-1:0]      read_data_1,
  output logic                      read_enable,
  output logic                      read_ram,
  output logic [6:0]                read_address,
  output logic                      symbol_valid,
  output logic [5:0]                symbol_position,
  output logic [ENGINES-1:0][1:0]   symbols,
  output logic                      bank,
  output logic                      done,
  output logic                      busy
);

  localparam int LAST_STEP = mlse_pkg::WINDOW_STEPS - 1;
  localparam int FIRST_DECIDED = mlse_pkg::ACQUISITION_STEPS;
  localparam int LAST_DECIDED = mlse_pkg::ACQUISITION_STEPS + mlse_pkg::DECIDED_STEPS - 1;

  logic gated_clk;
  logic returned;
  logic word_valid;

  assign busy = read_enable | returned | word_valid | symbol_valid;

  mlse_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | busy | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // read sequence
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      returned <= 1'b0;
    end else begin
      returned <= read_enable;
      if (start) begin
        read_enable <= 1'b1;
      end else if (read_enable && read_address == 7'(FIRST_DECIDED + 1)) begin
        read_enable <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      read_ram <= start_ram;
      bank <= start_bank;
      read_address <= 7'(LAST_STEP);
    end else if (read_enable) begin
      read_address <= read_address - 7'd1;
    end
  end

  // returned word
  logic [ENGINES-1:0][7:0] word;
  logic [6:0]              word_step;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= returned;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (returned) begin
      word <= read_ram ? read_data_1 : read_data_0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      word_step <= 7'(LAST_STEP);
    end else if (word_valid) begin
      word_step <= word_step - 7'd1;
    end
  end

  // state walk
  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (read_enable && read_address == 7'(LAST_STEP)) begin
        symbols[e] <= final_state[e];
      end else if (word_valid) begin
        symbols[e] <= word[e][2*symbols[e] +: 2];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= word_valid && word_step <= 7'(LAST_DECIDED + 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_valid) begin
      symbol_position <= 6'(word_step - 7'(FIRST_DECIDED + 1));
    end
  end

  assign done = symbol_valid && symbol_position == '0;

`ifndef SYNTHESIS
  // The checks hold off until a reset has been seen, because a gate-level run of the top starts
  // this partition from random or all-ones state with its reset released. A 16-bit key makes a
  // random start that looks armed unlikely.
  logic [15:0] checks_key;
  logic        checks_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_key <= mlse_pkg::CHECKS_KEY;
    end
  end

  assign checks_off = (rst_n !== 1'b1) || (checks_key !== mlse_pkg::CHECKS_KEY);

  // assertions
  property restart_when_idle;
    @(posedge clk) disable iff (checks_off) start |-> !busy;
  endproperty

  assert property (restart_when_idle)
    else $error("traceback started while the previous one is still running");
`endif

endmodule
