// =============================================================================
// demod_mixer.sv    NCO mixer and dump accumulators
// =============================================================================

module demod_mixer
  import harebell_pkg::*;
(
  input  logic                          clock,
  input  logic [7:0]                    phase_index,
  input  logic signed [13:0]            in_phase_sum,
  input  logic signed [13:0]            quadrature_sum,
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,
  output logic signed [13:0]            in_phase_total,
  output logic signed [13:0]            quadrature_total
);

  // ---------------------------------------------------------------------------
  // Stage 3: sine and cosine operands
  // ---------------------------------------------------------------------------
  logic signed [7:0]  sine;
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine_3;
  logic signed [7:0]  cosine_3;
  logic signed [13:0] in_phase_sum_3;
  logic signed [13:0] quadrature_sum_3;

  demod_sine_table u_sine_table (
    .phase_index (phase_index),
    .sine        (sine),
    .cosine      (cosine)
  );

  always_ff @(posedge clock) begin
    sine_3           <= sine;
    cosine_3         <= cosine;
    in_phase_sum_3   <= in_phase_sum;
    quadrature_sum_3 <= quadrature_sum;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: products
  // ---------------------------------------------------------------------------
  logic signed [19:0] i_cosine_4;
  logic signed [19:0] q_sine_4;
  logic signed [19:0] q_cosine_4;
  logic signed [19:0] i_sine_4;
  logic signed [13:0] in_phase_sum_4;
  logic signed [13:0] quadrature_sum_4;

  always_ff @(posedge clock) begin
    i_cosine_4       <= 20'(sample_i) * 20'(cosine_3);
    q_sine_4         <= 20'(sample_q) * 20'(sine_3);
    q_cosine_4       <= 20'(sample_q) * 20'(cosine_3);
    i_sine_4         <= 20'(sample_i) * 20'(sine_3);
    in_phase_sum_4   <= in_phase_sum_3;
    quadrature_sum_4 <= quadrature_sum_3;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: rounded mix into the accumulators
  // ---------------------------------------------------------------------------
  logic signed [8:0] in_phase_mix;
  logic signed [8:0] quadrature_mix;

  // Sums stay under 2^19, so the 9-bit result keeps its sign
  assign in_phase_mix   = 9'((i_cosine_4 + q_sine_4 + 20'sd1024) >>> 11);
  assign quadrature_mix = 9'((q_cosine_4 - i_sine_4 + 20'sd1024) >>> 11);

  always_ff @(posedge clock) begin
    in_phase_total   <= in_phase_sum_4 + 14'(in_phase_mix);
    quadrature_total <= quadrature_sum_4 + 14'(quadrature_mix);
  end

endmodule
