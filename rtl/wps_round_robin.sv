module wps_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  // lowest request above the last grant, else the lowest request
  always_comb begin
    masked = request & above_last;
    masked_first = masked & ~(masked - 1'b1);
    request_first = request & ~(request - 1'b1);
    grant = (masked != '0) ? masked_first : request_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (advance && (grant != '0)) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
