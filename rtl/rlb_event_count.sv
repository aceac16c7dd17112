// ----------------------------------------------------------------------
// rlb_event_count.sv   Turns several events a cycle into count pulses
// ----------------------------------------------------------------------

module rlb_event_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] events,
  output logic       pulse
);

  logic [3:0] pending;
  logic [4:0] total;

  assign total = {1'b0, pending} + 5'(events) - 5'(pending != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pulse   <= 1'b0;
    end else begin
      pending <= total[4] ? 4'hF : total[3:0];
      pulse   <= pending != 4'd0;
    end
  end

endmodule
