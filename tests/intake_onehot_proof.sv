module intake_onehot_proof #(
  parameter int DOMAINS = 128
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic         rx_cmpl,
  input  logic [45:0]  rx_addr,
  input  logic [63:0]  rx_be,
  input  logic [511:0] rx_data,
  input  logic [8:0]   rx_domain,
  input  logic [7:0]   rx_class,
  input  logic         rx_cf,
  input  logic         s0_take
);

  logic [DOMAINS-1:0] s0_onehot;

  coniston_intake #(
    .DOMAINS (DOMAINS)
  ) u_intake (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_ready       (),
    .rx_cmpl        (rx_cmpl),
    .rx_addr        (rx_addr),
    .rx_be          (rx_be),
    .rx_data        (rx_data),
    .rx_domain      (rx_domain),
    .rx_class       (rx_class),
    .rx_cf          (rx_cf),
    .s0_take        (s0_take),
    .s0_valid       (),
    .s0_cmpl        (),
    .s0_addr        (),
    .s0_be          (),
    .s0_data        (),
    .s0_domain      (),
    .s0_onehot      (s0_onehot),
    .s0_class       (),
    .s0_cf          (),
    .s0_range_error ()
  );

  // The domain-state proof assumes this of its read select
  always_comb begin
    assert ((s0_onehot & (s0_onehot - 1'b1)) == '0);
  end

endmodule
