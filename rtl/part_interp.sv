// ==========================================================================
// part_interp.sv : two-beam polyphase interpolator and apodization
// ==========================================================================

module part_interp #(
  parameter int TAPS = 4
) (
  input  logic                       clk,
  input  logic [1:0][TAPS-1:0][11:0] window,
  input  logic [TAPS-1:0]            beam0,
  input  logic [TAPS-1:0][1:0]       phase,
  input  logic [7:0]                 apod,
  output logic [19:0]                weighted,
  output logic                       positive
);

  function automatic int pick(input int tap, input int h0, input int h1, input int h2, input int h3);
    case (tap)
      0:       return h0;
      1:       return h1;
      2:       return h2;
      default: return h3;
    endcase
  endfunction

  // Lagrange coefficients in units of 1/128, newest tap first
  function automatic int coefficient(input int phase_value, input int tap);
    if (TAPS == 2) begin
      case (phase_value)
        0:       return pick(tap, 128,   0,   0,   0);
        1:       return pick(tap,  96,  32,   0,   0);
        2:       return pick(tap,  64,  64,   0,   0);
        default: return pick(tap,  32,  96,   0,   0);
      endcase
    end else if (TAPS == 3) begin
      case (phase_value)
        0:       return pick(tap, 128,   0,   0,   0);
        1:       return pick(tap,  84,  56, -12,   0);
        2:       return pick(tap,  48,  96, -16,   0);
        default: return pick(tap,  20, 120, -12,   0);
      endcase
    end else begin
      case (phase_value)
        0:       return pick(tap,   0, 128,   0,   0);
        1:       return pick(tap,  -7, 105,  35,  -5);
        2:       return pick(tap,  -8,  72,  72,  -8);
        default: return pick(tap,  -5,  35, 105,  -7);
      endcase
    end
  endfunction

  // ------------------------------------------------------------------------
  // Tap products
  // ------------------------------------------------------------------------

  logic [TAPS-1:0][11:0] taps;
  logic [TAPS-1:0][8:0]  factor;
  logic [TAPS-1:0][18:0] product;

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      taps[j]   = beam0[j] ? window[0][j] : window[1][j];
      factor[j] = 9'(coefficient(int'(phase[j]), j));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      product[j] <= 19'(signed'(taps[j]) * signed'(factor[j]));
    end
  end

  // ------------------------------------------------------------------------
  // Tap sum, rounding and saturation
  // ------------------------------------------------------------------------

  logic signed [19:0] total;
  logic [11:0]        interpolated;

  always_comb begin
    total = 20'sd64;
    for (int j = 0; j < TAPS; j++) begin
      total = total + 20'(signed'(product[j]));
    end
  end

  always_ff @(posedge clk) begin
    if (total[19] != total[18]) begin
      interpolated <= total[19] ? 12'h800 : 12'h7ff;
    end else begin
      interpolated <= total[18:7];
    end
  end

  // ------------------------------------------------------------------------
  // Apodization
  // ------------------------------------------------------------------------

  // The weight is unsigned, so v is positive when y is and the weight is not zero.
  always_ff @(posedge clk) begin
    weighted <= 20'(signed'(interpolated) * signed'({1'b0, apod}));
    positive <= !interpolated[11] && (interpolated != 12'h000) && (apod != 8'h00);
  end

endmodule
