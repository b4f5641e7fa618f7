// Kit clock gate as its Liberty state table gives it, for the formal proofs.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA || SE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
