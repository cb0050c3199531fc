// Toggle handshake carrying held data between two clock domains.
// The sender toggles its request on a launch and keeps send_data stable until send_busy falls.
// The receiver sees the request through a synchronizer, captures the data one cycle later and
// toggles its acknowledge, which returns through a second synchronizer. Each end clears its toggle in
// its own reset, and a reset must last until both toggles are cleared and both synchronizers flushed.
module mlse_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic             send_launch,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_busy,
  input  logic             receive_clk,
  input  logic             receive_rst_n,
  output logic [WIDTH-1:0] receive_data,
  output logic             receive_take,
  output logic             receive_strobe
);

  logic request_q;
  logic request_sync;
  logic acknowledge_q;
  logic acknowledge_sync;
  logic take_q;
  logic taken_q;
  logic [WIDTH-1:0] data_q;

  // send end
  always_ff @(posedge send_clk) begin
    if (!send_rst_n) begin
      request_q <= 1'b0;
    end else if (send_launch && !send_busy) begin
      request_q <= ~request_q;
    end
  end

  mlse_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (send_clk),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  assign send_busy = request_q ^ acknowledge_sync;

  // receive end
  mlse_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (receive_clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      take_q <= 1'b0;
      taken_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      take_q <= (request_sync ^ acknowledge_q) & ~take_q;
      taken_q <= take_q;
      if (take_q) begin
        acknowledge_q <= ~acknowledge_q;
      end
    end
  end

  // held data, stable while the request is open
  always_ff @(posedge receive_clk) begin
    if (take_q) begin
      data_q <= send_data;
    end
  end

  assign receive_data = data_q;
  assign receive_take = take_q;
  assign receive_strobe = taken_q;

endmodule
