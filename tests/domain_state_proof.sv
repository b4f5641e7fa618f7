module domain_state_proof #(
  parameter int DOMAINS = 128
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [DOMAINS-1:0] s0_onehot,
  input  logic [8:0]         s0_domain,
  input  logic [8:0]         s1_domain,
  input  logic               s2_valid,
  input  logic [8:0]         s2_domain,
  input  logic               s3_valid,
  input  logic [8:0]         s3_domain,
  input  logic               s3_completion,
  input  logic               s3_device,
  input  logic               s3_host,
  input  logic               s3_path,
  input  logic               s3_cf,
  input  logic [11:0]        s3_line,
  input  logic [8:0]         s3_tag
);

  logic        reference_end_valid;
  logic        reference_end_from_s3;
  logic [11:0] reference_end;
  logic [2:0]  reference_touched;
  logic [8:0]  reference_last_tag0;
  logic [8:0]  reference_last_tag1;
  logic        mutant_end_valid;
  logic        mutant_end_from_s3;
  logic [11:0] mutant_end;
  logic [2:0]  mutant_touched;
  logic [8:0]  mutant_last_tag0;
  logic [8:0]  mutant_last_tag1;

  // Both copies see the same inputs. The script applies the mutation to the cells of u_mutant only.
  coniston_domain_state #(
    .DOMAINS (DOMAINS)
  ) u_reference (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .s0_onehot      (s0_onehot),
    .s0_domain      (s0_domain),
    .s1_domain      (s1_domain),
    .s2_valid       (s2_valid),
    .s2_domain      (s2_domain),
    .s3_valid       (s3_valid),
    .s3_domain      (s3_domain),
    .s3_completion  (s3_completion),
    .s3_device      (s3_device),
    .s3_host        (s3_host),
    .s3_path        (s3_path),
    .s3_cf          (s3_cf),
    .s3_line        (s3_line),
    .s3_tag         (s3_tag),
    .s2_end_valid   (reference_end_valid),
    .s2_end_from_s3 (reference_end_from_s3),
    .s2_end         (reference_end),
    .s3_touched     (reference_touched),
    .s3_last_tag0   (reference_last_tag0),
    .s3_last_tag1   (reference_last_tag1)
  );

  coniston_domain_state #(
    .DOMAINS (DOMAINS)
  ) u_mutant (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .s0_onehot      (s0_onehot),
    .s0_domain      (s0_domain),
    .s1_domain      (s1_domain),
    .s2_valid       (s2_valid),
    .s2_domain      (s2_domain),
    .s3_valid       (s3_valid),
    .s3_domain      (s3_domain),
    .s3_completion  (s3_completion),
    .s3_device      (s3_device),
    .s3_host        (s3_host),
    .s3_path        (s3_path),
    .s3_cf          (s3_cf),
    .s3_line        (s3_line),
    .s3_tag         (s3_tag),
    .s2_end_valid   (mutant_end_valid),
    .s2_end_from_s3 (mutant_end_from_s3),
    .s2_end         (mutant_end),
    .s3_touched     (mutant_touched),
    .s3_last_tag0   (mutant_last_tag0),
    .s3_last_tag1   (mutant_last_tag1)
  );

  // Equal but for the end line of a word whose end is not valid: [12] end_valid, [11:0] end line
  function automatic logic alike(logic [33:0] reference, logic [33:0] mutant);
    return reference[33:12] == mutant[33:12] && (!reference[12] || reference[11:0] == mutant[11:0]);
  endfunction

  // ENVIRONMENT
  // The read select is the intake's registered decode of the domain, which intake_onehot_proof proves one-hot or zero.
  always_comb begin
    assume ((s0_onehot & (s0_onehot - 1'b1)) == '0);
  end

  // OUTPUTS
  // The classifier reads s2_end only when s2_end_valid is high and s2_end_from_s3 low.
  always_comb begin
    assert (reference_end_valid == mutant_end_valid);
    assert (reference_end_from_s3 == mutant_end_from_s3);
    assert (!reference_end_valid || reference_end_from_s3 || reference_end == mutant_end);
    assert (reference_touched == mutant_touched);
    assert (reference_last_tag0 == mutant_last_tag0);
    assert (reference_last_tag1 == mutant_last_tag1);
  end

  // INVARIANTS
  // They make the output properties inductive and are proved with them.
  always_comb begin
    assert (u_reference.pending_valid == u_mutant.pending_valid);
    assert (u_reference.pending_domain == u_mutant.pending_domain);
    assert (alike(u_reference.pending_state, u_mutant.pending_state));
    assert (alike(u_reference.state1, u_mutant.state1));
    assert (alike(u_reference.state2, u_mutant.state2));
    assert (alike(u_reference.state3, u_mutant.state3));
    assert (u_reference.same_s1 == u_mutant.same_s1);
    assert (u_reference.same_s2 == u_mutant.same_s2);
    assert (u_reference.u_stage_gate.u_icg.enabled == u_mutant.u_stage_gate.u_icg.enabled);
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : domain
    always_comb begin
      assert (alike(u_reference.state[d], u_mutant.state[d]));
      assert (u_reference.domain[d].u_clock_gate.u_icg.enabled == u_mutant.domain[d].u_clock_gate.u_icg.enabled);
    end
  end

endmodule
