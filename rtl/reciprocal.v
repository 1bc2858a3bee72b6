// ----------------------------------------------------------------------------
// reciprocal.v  Normalizer and Newton-Raphson reciprocal of E
// ----------------------------------------------------------------------------

module reciprocal (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        init,
  input  wire [30:0] raw,
  output reg  [30:0] mantissa,
  output reg  [4:0]  exponent,
  output reg  [4:0]  growth,
  output reg  [17:0] inverse,
  output reg         done
);

  localparam [4:0] EXPONENT_LIMIT = 5'd16;

  localparam [3:0] STEP_IDLE      = 4'd0;
  localparam [3:0] STEP_NORMALIZE = 4'd1;
  localparam [3:0] STEP_SEED      = 4'd2;
  localparam [3:0] STEP_PRODUCT   = 4'd3;
  localparam [3:0] STEP_WAIT_1    = 4'd4;
  localparam [3:0] STEP_WAIT_2    = 4'd5;
  localparam [3:0] STEP_CORRECT   = 4'd6;
  localparam [3:0] STEP_WAIT_3    = 4'd7;
  localparam [3:0] STEP_WAIT_4    = 4'd8;
  localparam [3:0] STEP_UPDATE    = 4'd9;

  reg  [3:0]  step;
  reg         second;
  reg         init_q;
  reg  [30:0] raw_q;
  reg  [17:0] x;
  reg  [17:0] y;

  // ==========================================================================
  // Normalize
  // ==========================================================================

  reg  [4:0]  zeros;
  integer     bit_index;

  always @(*) begin
    zeros = 5'd31;
    for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1)
      if (raw_q[bit_index])
        zeros = 5'd30 - bit_index[4:0];
  end

  wire [5:0]  grown   = {1'b0, exponent} + {1'b0, zeros};
  wire [30:0] shifted = raw_q << zeros;

  // ==========================================================================
  // Seed table
  // ==========================================================================

  reg  [8:0]  seed;

  always @(*) begin
    case (mantissa[29:24])
      6'd0 : seed = 9'd508;
      6'd1 : seed = 9'd500;
      6'd2 : seed = 9'd493;
      6'd3 : seed = 9'd485;
      6'd4 : seed = 9'd478;
      6'd5 : seed = 9'd471;
      6'd6 : seed = 9'd465;
      6'd7 : seed = 9'd458;
      6'd8 : seed = 9'd452;
      6'd9 : seed = 9'd446;
      6'd10: seed = 9'd440;
      6'd11: seed = 9'd434;
      6'd12: seed = 9'd428;
      6'd13: seed = 9'd423;
      6'd14: seed = 9'd417;
      6'd15: seed = 9'd412;
      6'd16: seed = 9'd407;
      6'd17: seed = 9'd402;
      6'd18: seed = 9'd397;
      6'd19: seed = 9'd392;
      6'd20: seed = 9'd388;
      6'd21: seed = 9'd383;
      6'd22: seed = 9'd379;
      6'd23: seed = 9'd374;
      6'd24: seed = 9'd370;
      6'd25: seed = 9'd366;
      6'd26: seed = 9'd362;
      6'd27: seed = 9'd358;
      6'd28: seed = 9'd354;
      6'd29: seed = 9'd350;
      6'd30: seed = 9'd347;
      6'd31: seed = 9'd343;
      6'd32: seed = 9'd340;
      6'd33: seed = 9'd336;
      6'd34: seed = 9'd333;
      6'd35: seed = 9'd329;
      6'd36: seed = 9'd326;
      6'd37: seed = 9'd323;
      6'd38: seed = 9'd320;
      6'd39: seed = 9'd317;
      6'd40: seed = 9'd314;
      6'd41: seed = 9'd311;
      6'd42: seed = 9'd308;
      6'd43: seed = 9'd305;
      6'd44: seed = 9'd302;
      6'd45: seed = 9'd299;
      6'd46: seed = 9'd297;
      6'd47: seed = 9'd294;
      6'd48: seed = 9'd291;
      6'd49: seed = 9'd289;
      6'd50: seed = 9'd286;
      6'd51: seed = 9'd284;
      6'd52: seed = 9'd281;
      6'd53: seed = 9'd279;
      6'd54: seed = 9'd277;
      6'd55: seed = 9'd274;
      6'd56: seed = 9'd272;
      6'd57: seed = 9'd270;
      6'd58: seed = 9'd267;
      6'd59: seed = 9'd265;
      6'd60: seed = 9'd263;
      6'd61: seed = 9'd261;
      6'd62: seed = 9'd259;
      6'd63: seed = 9'd257;
      default: seed = 9'd257;
    endcase
  end

  // ==========================================================================
  // Multiplier, two stages
  // ==========================================================================

  reg  [17:0] mul_a;
  reg  [17:0] mul_b;
  reg  [26:0] half_hi;
  reg  [26:0] half_lo;
  reg  [35:0] product;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_hi <= 27'd0;
      half_lo <= 27'd0;
      product <= 36'd0;
    end else begin
      half_hi <= mul_a * mul_b[17:9];
      half_lo <= mul_a * mul_b[8:0];
      product <= {half_hi, 9'd0} + {9'd0, half_lo};
    end
  end

  // 2 - x*y in ones' complement
  wire [17:0] correction = ~product[35:18];
  wire [18:0] next_y     = product[35:17];
  wire [17:0] clamped_y  = next_y[18] ? 18'h3ffff : next_y[17:0];
  wire [18:0] halved_y   = {1'b0, clamped_y} + 19'd1;
  wire        unused_low = ^{product[16:0], halved_y[0]};

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= STEP_IDLE;
      second   <= 1'b0;
      init_q   <= 1'b0;
      raw_q    <= 31'd0;
      x        <= 18'd0;
      y        <= 18'd0;
      mul_a    <= 18'd0;
      mul_b    <= 18'd0;
      mantissa <= 31'd0;
      exponent <= 5'd0;
      growth   <= 5'd0;
      inverse  <= 18'd0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (start) begin
            raw_q  <= raw;
            init_q <= init;
            step   <= STEP_NORMALIZE;
          end
        end

        STEP_NORMALIZE: begin
          if (init_q) begin
            mantissa <= shifted;
            exponent <= 5'd0;
            growth   <= zeros;
          end else if (grown > {1'b0, EXPONENT_LIMIT}) begin
            // E is held at its floor instead of growing the exponent further
            mantissa <= 31'h40000000;
            exponent <= EXPONENT_LIMIT;
            growth   <= EXPONENT_LIMIT - exponent;
          end else begin
            mantissa <= shifted;
            exponent <= grown[4:0];
            growth   <= zeros;
          end
          step <= STEP_SEED;
        end

        STEP_SEED: begin
          x      <= mantissa[30:13];
          y      <= {seed, 9'd0};
          second <= 1'b0;
          step   <= STEP_PRODUCT;
        end

        STEP_PRODUCT: begin
          mul_a <= x;
          mul_b <= y;
          step  <= STEP_WAIT_1;
        end

        STEP_WAIT_1: begin
          step <= STEP_WAIT_2;
        end

        STEP_WAIT_2: begin
          step <= STEP_CORRECT;
        end

        STEP_CORRECT: begin
          mul_a <= y;
          mul_b <= correction;
          step  <= STEP_WAIT_3;
        end

        STEP_WAIT_3: begin
          step <= STEP_WAIT_4;
        end

        STEP_WAIT_4: begin
          step <= STEP_UPDATE;
        end

        default: begin
          if (second) begin
            inverse <= (halved_y[18:1] > 18'd131071) ? 18'd131071 : halved_y[18:1];
            done    <= 1'b1;
            step    <= STEP_IDLE;
          end else begin
            y      <= clamped_y;
            second <= 1'b1;
            step   <= STEP_PRODUCT;
          end
        end
      endcase
    end
  end

endmodule
