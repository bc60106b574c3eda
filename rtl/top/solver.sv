// Solver
module solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        solver_enable,
  input  logic [3:0]  period_n,
  input  logic [31:0] threshold,
  input  logic [3:0]  sts_done,
  output logic [3:0]  restart,
  output logic        busy,
  output logic [1:0]  serving,
  output logic [3:0]  taps_valid,
  output logic [22:0] packet_info [4],
  output logic        stat_req,
  output logic [1:0]  stat_channel,
  output logic [6:0]  stat_pair,
  input  logic        stat_valid,
  input  logic [31:0] stat_pk,
  input  logic [31:0] stat_pm,
  input  logic [31:0] stat_cr,
  input  logic [31:0] stat_ci,
  input  logic [11:0] stat_count,
  output logic        est_req,
  output logic        est_write,
  output logic [7:0]  est_addr,
  output logic [47:0] est_wdata,
  input  logic        est_gnt,
  input  logic [47:0] est_rdata,
  output logic        tap_req,
  output logic        tap_write,
  output logic [7:0]  tap_addr,
  output logic [47:0] tap_wdata,
  input  logic        tap_gnt,
  input  logic [47:0] tap_rdata,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic [31:0] word_data,
  input  logic        word_ready
);

  // Lay out tap_mem with the taps at 12 ch + i, the weights and the fit's working storage
  localparam logic [7:0] WEIGHT_BASE = 8'd64;
  localparam logic [7:0] R_BASE      = 8'd192;
  localparam logic [7:0] G_BASE      = 8'd204;
  localparam logic [7:0] A_BASE      = 8'd216;
  localparam logic [7:0] A_BANK      = 8'd12;
  localparam logic [7:0] X_BASE      = 8'd240;

  typedef enum logic [4:0] {
    IDLE,
    EST_WAIT,
    EST_DIVIDE,
    FIT_START,
    LOOP_ENTER,
    LOOP_RUN,
    LOOP_DRAIN,
    PASS_END,
    LEV_INIT,
    LEV_NEXT,
    LEV_DIVIDE,
    LEV_ERROR,
    SEND_HEADER,
    SEND_FETCH,
    SEND_WAIT
  } state_t;

  // Name the loops, which are the fit passes with R and G or with two R, and the Levinson loops
  typedef enum logic [2:0] {
    K_GPASS,
    K_RPASS,
    K_BETA,
    K_AUPD,
    K_DELTA,
    K_XUPD
  } kind_t;

  typedef enum logic [2:0] {
    L_BETA,
    L_KAPPA,
    L_AUPD,
    L_ERROR,
    L_DELTA,
    L_MU,
    L_XUPD
  } lev_step_t;

  // Operand sources of the multiplier
  typedef enum logic [3:0] {
    A_ZERO,
    A_URE,
    A_UIM,
    A_VRE,
    A_VIM,
    A_ROUNDED,
    A_COEF_RE,
    A_COEF_IM,
    A_POWER,
    A_SUM,
    A_DIFFERENCE,
    A_COUNT_HIGH,
    A_COUNT
  } a_source_t;

  typedef enum logic [3:0] {
    B_ZERO,
    B_TRIG,
    B_GAIN,
    B_PHASE,
    B_GAIN_PHASE,
    B_VRE,
    B_VIM,
    B_COEF_RE,
    B_COEF_IM,
    B_ERROR,
    B_LIMIT_HIGH,
    B_LIMIT_LOW
  } b_source_t;

  // Values that an accumulator starts from or adds
  localparam logic [3:0] X_ZERO    = 4'd0;
  localparam logic [3:0] X_URE_23  = 4'd1;
  localparam logic [3:0] X_UIM_23  = 4'd2;
  localparam logic [3:0] X_URE_20  = 4'd3;
  localparam logic [3:0] X_UIM_20  = 4'd4;
  localparam logic [3:0] X_ERROR   = 4'd5;
  localparam logic [3:0] X_HALF_23 = 4'd6;
  localparam logic [3:0] X_SUM     = 4'd7;

  // Divider uses
  localparam logic [2:0] D_GAIN   = 3'd0;
  localparam logic [2:0] D_PHASE  = 3'd1;
  localparam logic [2:0] D_WK     = 3'd2;
  localparam logic [2:0] D_WM     = 3'd3;
  localparam logic [2:0] D_KAPPA  = 3'd4;
  localparam logic [2:0] D_MU     = 3'd5;

  // Tag reads by destination. Bit 2 marks a read, bit 1 one into V rather than U, and bit 0 a
  // weight word.
  localparam logic [2:0] T_NONE      = 3'd0;
  localparam logic [2:0] T_U         = 3'd4;
  localparam logic [2:0] T_V         = 3'd6;
  localparam logic [2:0] T_U_WEIGHTS = 3'd5;
  localparam logic [2:0] T_V_WEIGHTS = 3'd7;

  state_t    state;
  kind_t     kind;
  lev_step_t lev_step;

  // Service queue
  logic [3:0]  done_seen;
  logic [3:0]  queued;
  logic [1:0]  queue [4];
  logic [2:0]  queue_count;
  logic [3:0]  rise;
  logic        start_service;

  // Service
  logic [1:0]  channel;
  logic [3:0]  period_q;
  logic [31:0] limit_q;
  logic [6:0]  occupied_count;
  logic        fit_ok;
  logic [1:0]  status;
  logic [3:0]  sent;
  logic [3:0]  step;

  // Pair under estimate
  logic [31:0]        pk_q;
  logic [31:0]        pm_q;
  logic signed [31:0] cr_q;
  logic signed [31:0] ci_q;
  logic [11:0]        count_q;
  logic [32:0]        sum;
  logic [6:0]         pair_q;
  logic [6:0]         captured_pair;
  logic               pair_ready;
  logic [1:0]         limit_step;
  logic               pair_decided;
  logic               occupied;
  logic               occupied_q;

  // Divider
  logic               divide_start;
  logic [2:0]         divide_use;
  logic [2:0]         divide_use_q;
  logic [57:0]        divide_numerator;
  logic [32:0]        divide_denominator;
  logic [1:0]         divide_length;
  logic               divide_done;
  logic               divide_ready;
  logic               divide_available;
  logic               divide_consume;
  logic [25:0]        quotient;
  logic               numerator_negative;
  logic signed [54:0] divide_value;
  logic [54:0]        divide_magnitude;
  logic [25:0]        quotient_rounded;
  logic               result_negative;
  logic signed [26:0] quotient_signed;
  logic [11:0]        estimate_value;
  logic [23:0]        coefficient_value;
  logic [23:0]        weight_value;

  // Multiply-accumulate
  logic               mac_issue;
  a_source_t          a_source;
  b_source_t          b_source;
  logic [1:0]         mac_target;
  logic               mac_subtract;
  logic               mac_load;
  logic               mac_add_external;
  logic               mac_dual;
  logic [3:0]         mac_tag;
  logic [3:0]         mac_tag_now;
  logic signed [53:0] mac_external;
  logic [1:0]         read_select;
  logic signed [53:0] read_value;
  logic signed [25:0] product_rounded;
  logic               mac_idle;
  logic signed [25:0] operand_a;
  logic signed [24:0] operand_b;

  // Working operands
  logic [47:0]        xn;
  logic [23:0]        xn_half;
  logic               u_ready;
  logic               v_ready;
  logic               xn_valid;
  logic               u_now;
  logic               v_now;
  logic signed [25:0] read_re;
  logic signed [25:0] read_im;
  logic signed [25:0] u_re;
  logic signed [25:0] u_im;
  logic signed [25:0] v_re;
  logic signed [25:0] v_im;
  logic signed [11:0] gain_q;
  logic signed [11:0] phase_q;
  logic signed [12:0] gain_phase_q;
  logic signed [23:0] coef_re;
  logic signed [23:0] coef_im;
  logic signed [23:0] error_q;

  // Fit and recursion control
  logic [3:0]         pass;
  logic signed [6:0]  scale;
  logic [3:0]         order;
  logic               bank;
  logic signed [7:0]  slot;
  logic signed [7:0]  slot_last;
  logic [2:0]         cycle;
  logic [2:0]         cycle_last;
  logic               hold;
  logic [7:0]         angle_1;
  logic [7:0]         angle_2;
  logic [7:0]         angle_step_1;
  logic [7:0]         angle_step_2;
  logic [7:0]         trig_angle;
  logic signed [15:0] trig_value;

  // Memory ports
  logic               want_u;
  logic               want_v;
  logic               want_xn;
  logic               want_write;
  logic [7:0]         write_addr_q;
  logic               tap_free;
  logic               est_free;
  logic               fit_loop;
  logic [2:0]         tap_tag;
  logic [2:0]         tap_tag_1;
  logic [2:0]         tap_tag_2;
  logic               est_tag_1;
  logic               est_tag_2;
  logic               start_slot;
  logic               start_ok;
  logic signed [7:0]  fetch_slot;
  logic               need_u_fetch;
  logic               need_v_fetch;
  logic               need_x_fetch;
  logic [7:0]         u_addr;
  logic [7:0]         v_addr;
  logic [7:0]         xn_addr;
  logic               post_u;
  logic               post_v;
  logic               post_write;
  logic               post_xn;
  logic               fsm_tap_post;
  logic               fsm_tap_write;
  logic [7:0]         fsm_tap_addr;
  logic               fsm_est_post;
  logic [7:0]         fsm_est_addr;

  // Normalizer
  logic signed [6:0]  norm_shift;
  logic               norm_round;
  logic signed [61:0] norm_wide;
  logic signed [61:0] norm_shifted;
  logic signed [60:0] norm_half;
  logic signed [60:0] norm_rounded;
  logic [5:0]         norm_amount;
  logic signed [23:0] norm_value;
  logic signed [23:0] loaded_value;
  logic [5:0]         bit_length;

  // Packet
  logic [3:0]         word_index;
  logic [7:0]         sequence_number;
  logic [31:0]        header;
  logic [31:0]        tap_word;
  logic               word_taken;
  logic signed [16:0] tap_re_rounded;
  logic signed [16:0] tap_im_rounded;

  // Clock gates
  logic               service_clk;
  logic               pair_clk;
  logic               estimate_load;
  logic               estimate_clk;
  logic               write_load;
  logic               write_clk;
  logic               xn_clk;
  logic               u_load;
  logic               u_clk;
  logic               v_load;
  logic               v_clk;
  logic               field_load;
  logic               field_clk;
  logic               slot_load;
  logic               slot_clk;
  logic               pass_load;
  logic               pass_clk;
  logic               coefficient_load;
  logic               coefficient_clk;
  logic               error_load;
  logic               error_clk;
  logic               packet_load;
  logic               packet_clk;

  assign tap_free   = ~tap_req | tap_gnt;
  assign est_free   = ~est_req | est_gnt;
  assign word_taken = word_valid & word_ready;
  assign busy       = (state != IDLE);
  assign serving    = channel;

  // Queue channels in the order their period ends, lower index first at one edge
  assign rise          = sts_done & ~done_seen & ~queued & {4{solver_enable}};
  assign start_service = (state == IDLE) & solver_enable & (queue_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen   <= '0;
      queued      <= '0;
      queue_count <= '0;
      for (int i = 0; i < 4; i++) begin
        queue[i] <= '0;
      end
    end else begin
      logic [2:0] fill;
      logic [1:0] next_queue [4];
      logic [3:0] next_queued;
      done_seen <= sts_done;
      fill        = queue_count;
      next_queue  = queue;
      next_queued = queued;
      if (start_service) begin
        next_queue[0]          = queue[1];
        next_queue[1]          = queue[2];
        next_queue[2]          = queue[3];
        next_queued[queue[0]] = 1'b0;
        fill                   = fill - 3'd1;
      end
      for (int c = 0; c < 4; c++) begin
        if (rise[c]) begin
          next_queue[fill[1:0]] = 2'(c);
          next_queued[c]        = 1'b1;
          fill                  = fill + 3'd1;
        end
      end
      queue       <= next_queue;
      queued      <= next_queued;
      queue_count <= fill;
    end
  end

  // Divider operands
  always_comb begin
    divide_value       = '0;
    divide_numerator   = '0;
    divide_denominator = sum;
    divide_length      = 2'd0;
    case (divide_use)
      D_GAIN: begin
        divide_value = 55'(cr_q);
      end
      D_PHASE: begin
        divide_value = 55'(ci_q);
      end
      D_WK: begin
        divide_value       = {23'd0, pk_q};
        divide_denominator = 33'(count_q) << (4'd10 - period_q);
        divide_length      = 2'd1;
      end
      D_WM: begin
        divide_value       = {23'd0, pm_q};
        divide_denominator = 33'(count_q) << (4'd10 - period_q);
        divide_length      = 2'd1;
      end
      default: begin
        divide_value       = 55'(read_value);
        divide_denominator = {9'd0, error_q};
        divide_length      = 2'd2;
      end
    endcase
    divide_magnitude = divide_value[54] ? 55'(-divide_value) : divide_value;
    case (divide_use)
      D_GAIN, D_PHASE: divide_numerator = {divide_magnitude[41:0], 16'd0};
      D_KAPPA:         divide_numerator = {divide_magnitude[53:0], 4'd0};
      default:         divide_numerator = {2'd0, divide_magnitude, 1'b0};
    endcase
  end

  solver_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .length      (divide_length),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // Round the doubled quotient, then sign and saturate it
  assign quotient_rounded = (quotient >> 1) + 26'(quotient[0]);
  assign result_negative  = numerator_negative ^ (divide_use_q != D_MU);
  assign quotient_signed  = result_negative ? -27'(quotient_rounded) : 27'(quotient_rounded);

  always_comb begin
    if (quotient_rounded > 26'd2047) begin
      estimate_value = result_negative ? 12'h801 : 12'h7ff;
    end else begin
      estimate_value = quotient_signed[11:0];
    end
    if (quotient_signed > 27'sd8388607) begin
      coefficient_value = 24'h7fffff;
    end else if (quotient_signed < -27'sd8388608) begin
      coefficient_value = 24'h800000;
    end else begin
      coefficient_value = quotient_signed[23:0];
    end
    weight_value = quotient[23] ? 24'h7fffff : quotient[23:0];
  end

  // Normalize an accumulator, shifting it right by -7 to 24 places, rounding when asked and
  // saturating to 24 bits. The shift stops one place short, and rounding is then an increment
  // and a halving.
  assign norm_wide    = 62'(read_value) <<< 8;
  assign norm_amount  = 6'(norm_shift + 7'sd7);
  assign norm_shifted = norm_wide >>> norm_amount;
  assign norm_half    = norm_shifted[61:1];
  assign norm_rounded = norm_half + 61'(norm_round && norm_shifted[0]);

  always_comb begin
    if (norm_rounded > 61'sd8388607) begin
      norm_value = 24'sh7fffff;
    end else if (norm_rounded < -61'sd8388608) begin
      norm_value = -24'sh800000;
    end else begin
      norm_value = norm_rounded[23:0];
    end
  end

  // Load the diagonal of r(0)
  assign loaded_value = norm_value + (norm_value >>> 8);

  // Bit length of R(0), which is never negative
  always_comb begin
    bit_length = '0;
    for (int i = 0; i < 47; i++) begin
      if (read_value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  end

  // Accumulator start values
  always_comb begin
    case (mac_tag_now)
      X_URE_23:  mac_external = 54'(u_re) <<< 23;
      X_UIM_23:  mac_external = 54'(u_im) <<< 23;
      X_URE_20:  mac_external = 54'(u_re) <<< 20;
      X_UIM_20:  mac_external = 54'(u_im) <<< 20;
      X_ERROR:   mac_external = (54'(error_q) <<< 23) | 54'sd4194303;
      X_HALF_23: mac_external = 54'sd4194304;
      X_SUM:     mac_external = {21'd0, sum};
      default:   mac_external = '0;
    endcase
  end

  // Multiplier operands
  always_comb begin
    case (a_source)
      A_URE:        operand_a = u_re;
      A_UIM:        operand_a = u_im;
      A_VRE:        operand_a = v_re;
      A_VIM:        operand_a = v_im;
      A_ROUNDED:    operand_a = product_rounded;
      A_COEF_RE:    operand_a = 26'(coef_re);
      A_COEF_IM:    operand_a = 26'(coef_im);
      A_POWER:      operand_a = read_value[48:23];
      A_SUM:        operand_a = v_re + product_rounded;
      A_DIFFERENCE: operand_a = v_im - v_re;
      A_COUNT_HIGH: operand_a = {2'd0, count_q, 12'd0};
      A_COUNT:      operand_a = {14'd0, count_q};
      default:      operand_a = '0;
    endcase
    case (b_source)
      B_TRIG:       operand_b = 25'(trig_value);
      B_GAIN:       operand_b = 25'(gain_q);
      B_PHASE:      operand_b = 25'(phase_q);
      B_GAIN_PHASE: operand_b = 25'(gain_phase_q);
      B_VRE:        operand_b = v_re[24:0];
      B_VIM:        operand_b = v_im[24:0];
      B_COEF_RE:    operand_b = 25'(coef_re);
      B_COEF_IM:    operand_b = 25'(coef_im);
      B_ERROR:      operand_b = {1'b0, error_q};
      B_LIMIT_HIGH: operand_b = {5'd0, limit_q[31:12]};
      B_LIMIT_LOW:  operand_b = {13'd0, limit_q[11:0]};
      default:      operand_b = '0;
    endcase
  end

  solver_cmac u_cmac (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .issue           (mac_issue),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .target          (mac_target),
    .subtract        (mac_subtract),
    .load            (mac_load),
    .add_external    (mac_add_external),
    .dual            (mac_dual),
    .tag             (mac_tag),
    .tag_now         (mac_tag_now),
    .external        (mac_external),
    .read_select     (read_select),
    .read_value      (read_value),
    .product_rounded (product_rounded),
    .idle            (mac_idle)
  );

  solver_trig u_trig (
    .clk   (clk),
    .rst_n (rst_n),
    .angle (trig_angle),
    .value (trig_value)
  );

  // Slots of each loop
  function automatic logic signed [7:0] first_slot(kind_t loop_kind);
    case (loop_kind)
      K_GPASS, K_RPASS: first_slot = 8'sd2;
      K_AUPD:           first_slot = 8'sd1;
      K_DELTA:          first_slot = -8'sd1;
      default:          first_slot = 8'sd0;
    endcase
  endfunction

  function automatic logic signed [7:0] final_slot(kind_t loop_kind, logic [3:0] m);
    case (loop_kind)
      K_GPASS, K_RPASS: final_slot = 8'sd127;
      K_BETA, K_DELTA:  final_slot = 8'(m) - 8'sd1;
      default:          final_slot = 8'(m);
    endcase
  endfunction

  function automatic logic [2:0] final_cycle(kind_t loop_kind);
    case (loop_kind)
      K_GPASS: final_cycle = 3'd4;
      K_RPASS: final_cycle = 3'd3;
      default: final_cycle = 3'd4;
    endcase
  endfunction

  // Find the operands each slot reads ahead, U and V from tap_mem and the estimate word
  function automatic logic need_u(kind_t loop_kind, logic signed [7:0] s, logic signed [7:0] last,
                                  logic [3:0] m);
    if (s > last) begin
      need_u = 1'b0;
    end else if (loop_kind == K_AUPD || loop_kind == K_XUPD) begin
      need_u = (s < 8'(m));
    end else begin
      need_u = 1'b1;
    end
  endfunction

  function automatic logic need_v(kind_t loop_kind, logic signed [7:0] s, logic signed [7:0] last);
    if (s > last) begin
      need_v = 1'b0;
    end else if (loop_kind == K_DELTA) begin
      need_v = (s >= 8'sd0);
    end else begin
      need_v = (loop_kind == K_BETA || loop_kind == K_AUPD || loop_kind == K_XUPD);
    end
  endfunction

  function automatic logic need_x(kind_t loop_kind, logic signed [7:0] s, logic signed [7:0] last);
    need_x = (loop_kind == K_GPASS) && (s <= last) && !s[0];
  endfunction

  // Place the result of slot s of an update loop in the new predictor, in x, or in the taps at the
  // last order
  function automatic logic [7:0] write_address(kind_t loop_kind, logic signed [7:0] s, logic [3:0] m,
                                               logic old_bank, logic [1:0] ch);
    if (loop_kind == K_AUPD) begin
      write_address = A_BASE + (old_bank ? 8'd0 : A_BANK) + 8'(s);
    end else if (m == 4'd11) begin
      write_address = 8'({ch, 3'd0}) + 8'({ch, 2'd0}) + 8'(s);
    end else begin
      write_address = X_BASE + 8'(s);
    end
  endfunction

  assign cycle_last   = final_cycle(kind);
  assign fit_loop     = (kind == K_GPASS) || (kind == K_RPASS);
  assign fetch_slot   = start_slot ? slot + 8'sd2 : slot + 8'sd1;
  assign need_u_fetch = need_u(kind, fetch_slot, slot_last, order);
  assign need_v_fetch = need_v(kind, fetch_slot, slot_last);
  assign need_x_fetch = need_x(kind, fetch_slot, slot_last);

  // Addresses of the operands read ahead
  always_comb begin
    logic [7:0] a_old;
    logic [7:0] s;
    a_old = A_BASE + (bank ? A_BANK : 8'd0);
    s     = 8'(fetch_slot);
    case (kind)
      K_GPASS, K_RPASS: u_addr = WEIGHT_BASE + s;
      K_BETA:           u_addr = R_BASE + 8'(order) - s;
      K_AUPD:           u_addr = a_old + s;
      K_DELTA:          u_addr = fetch_slot[7] ? G_BASE + 8'(order) : R_BASE + 8'(order) - s;
      default:          u_addr = X_BASE + s;
    endcase
    case (kind)
      K_DELTA: v_addr = X_BASE + s;
      K_BETA:  v_addr = a_old + s;
      default: v_addr = a_old + 8'(order) - s;
    endcase
    xn_addr = {channel, s[6:1]};
  end

  // Reads land in U, or in V for the odd slots of a pass of two R, which alternate the two
  assign u_now = u_ready || (tap_tag_2[2] && !tap_tag_2[1]);
  assign v_now = v_ready || (tap_tag_2[2] && tap_tag_2[1]);

  // A slot starts when its operands have arrived, one of them possibly at this very edge,
  // and every access of the last slot is done
  always_comb begin
    logic signed [7:0] s;
    s        = slot + 8'sd1;
    start_ok = (!need_u(kind, s, slot_last, order) || ((kind == K_RPASS && s[0]) ? v_now : u_now))
             && (!need_v(kind, s, slot_last) || v_now)
             && (!need_x(kind, s, slot_last) || xn_valid)
             && !want_u && !want_v && !want_xn && !want_write && tap_free && est_free;
  end

  assign start_slot = (state == LOOP_RUN) && (cycle == cycle_last) && (slot != slot_last) && start_ok;

  // Operations of every state and slot cycle
  always_comb begin
    logic       acting;
    logic       first;
    logic       previous_pair;
    mac_issue        = 1'b0;
    a_source         = A_ZERO;
    b_source         = B_ZERO;
    mac_target       = 2'd0;
    mac_subtract     = 1'b0;
    mac_load         = 1'b0;
    mac_add_external = 1'b0;
    mac_dual         = 1'b0;
    mac_tag          = X_ZERO;
    trig_angle       = angle_1 + angle_step_1 + 8'd64;
    read_select      = 2'd0;
    norm_shift       = 7'sd23;
    norm_round       = 1'b0;
    divide_use       = D_GAIN;
    divide_start     = 1'b0;
    fsm_tap_post     = 1'b0;
    fsm_tap_write    = 1'b1;
    fsm_tap_addr     = WEIGHT_BASE + 8'(pair_q);
    fsm_est_post     = 1'b0;
    acting           = !(cycle == cycle_last && hold);
    first            = (slot == first_slot(kind));
    previous_pair    = ~slot[0];

    fsm_est_addr     = {channel, pair_q[6:1]};

    // Threshold times count, subtracted from the power sum as soon as a pair arrives
    if (limit_step == 2'd0 && pair_ready) begin
      mac_issue    = 1'b1;
      a_source     = A_COUNT_HIGH;
      b_source     = B_LIMIT_HIGH;
      mac_load     = 1'b1;
      mac_subtract = 1'b1;
      mac_tag      = X_SUM;
    end
    if (limit_step == 2'd1) begin
      mac_issue    = 1'b1;
      a_source     = A_COUNT;
      b_source     = B_LIMIT_LOW;
      mac_subtract = 1'b1;
    end

    case (state)
      // An unoccupied pair is stored at once, an occupied one goes to the divider
      EST_WAIT: begin
        divide_use   = D_GAIN;
        divide_start = pair_decided && occupied_q;
        fsm_tap_post = pair_decided && !occupied_q && !tap_req && !est_req;
        fsm_tap_addr = WEIGHT_BASE + 8'(captured_pair);
        fsm_est_post = fsm_tap_post && captured_pair[0];
        fsm_est_addr = {channel, captured_pair[6:1]};
      end
      EST_DIVIDE: begin
        divide_use   = divide_use_q + 3'd1;
        divide_start = divide_consume && (divide_use_q != D_WM);
        fsm_tap_post = divide_consume && (divide_use_q == D_WM);
        fsm_est_post = fsm_tap_post && pair_q[0];
      end

      LOOP_RUN: begin
        case (kind)
          // Add (g + jp)(Ar + jAi) to G(i) in three products. Ar(g + p) goes to both parts,
          // -p(Ar + Ai) to the real part and g(Ai - Ar) to the imaginary part.
          K_GPASS: begin
            if (cycle == 3'd0) begin
              trig_angle = angle_1;
            end
            case (cycle)
              3'd0: begin
                a_source   = A_URE;
                b_source   = B_TRIG;
                mac_target = 2'd0;
              end
              3'd1: begin
                a_source   = A_UIM;
                b_source   = B_TRIG;
                mac_target = 2'd1;
              end
              3'd2: begin
                a_source   = A_ROUNDED;
                b_source   = B_GAIN_PHASE;
                mac_target = 2'd2;
                mac_dual   = 1'b1;
              end
              3'd3: begin
                a_source     = A_SUM;
                b_source     = B_PHASE;
                mac_target   = 2'd2;
                mac_subtract = 1'b1;
              end
              default: begin
                a_source   = A_DIFFERENCE;
                b_source   = B_GAIN;
                mac_target = 2'd3;
              end
            endcase
            mac_issue = acting;
            mac_load  = first && (cycle <= 3'd2);
          end

          K_RPASS: begin
            case (cycle)
              3'd0: trig_angle = angle_1;
              3'd1: trig_angle = angle_2 + 8'd64;
              3'd2: trig_angle = angle_2;
              default: trig_angle = angle_1 + angle_step_1 + 8'd64;
            endcase
            if (slot[0]) begin
              a_source = cycle[0] ? A_VIM : A_VRE;
            end else begin
              a_source = cycle[0] ? A_UIM : A_URE;
            end
            b_source   = B_TRIG;
            mac_target = cycle[1:0];
            mac_issue  = acting && (cycle != 3'd4);
            mac_load   = first;
          end

          K_BETA, K_DELTA: begin
            mac_issue = acting && (cycle != 3'd4);
            case (cycle[1:0])
              2'd0: begin
                a_source   = A_URE;
                b_source   = B_VRE;
                mac_target = 2'd0;
              end
              2'd1: begin
                a_source   = A_UIM;
                b_source   = B_VIM;
                mac_target = 2'd0;
              end
              2'd2: begin
                a_source   = A_URE;
                b_source   = B_VIM;
                mac_target = 2'd1;
              end
              default: begin
                a_source   = A_UIM;
                b_source   = B_VRE;
                mac_target = 2'd1;
              end
            endcase
            if (kind == K_BETA) begin
              mac_subtract = (cycle == 3'd1);
              mac_load     = first && !cycle[0];
            end else if (slot[7]) begin
              a_source  = A_ZERO;
              mac_issue = acting && !cycle[0] && (cycle != 3'd4);
              mac_load  = 1'b1;
              mac_tag   = cycle[1] ? X_UIM_23 : X_URE_23;
            end else begin
              mac_subtract = (cycle != 3'd1);
            end
          end

          default: begin
            mac_issue  = acting && (cycle != 3'd4);
            mac_target = {slot[0], cycle[1]};
            case (cycle[1:0])
              2'd0: begin
                a_source = A_VRE;
                b_source = B_COEF_RE;
              end
              2'd1: begin
                a_source = A_VIM;
                b_source = B_COEF_IM;
              end
              2'd2: begin
                a_source = A_VRE;
                b_source = B_COEF_IM;
              end
              default: begin
                a_source     = A_VIM;
                b_source     = B_COEF_RE;
                mac_subtract = 1'b1;
              end
            endcase
            mac_load = !cycle[0];
            if (kind == K_AUPD) begin
              mac_tag    = cycle[1] ? X_UIM_23 : X_URE_23;
              norm_shift = 7'sd23;
            end else begin
              mac_tag    = cycle[1] ? X_UIM_20 : X_URE_20;
              norm_shift = 7'sd20;
            end
            norm_round = 1'b1;
            read_select = {previous_pair, cycle == 3'd2};
          end
        endcase
      end

      LOOP_DRAIN: begin
        read_select  = {slot[0], step == 4'd2};
        norm_shift   = (kind == K_AUPD) ? 7'sd23 : 7'sd20;
        norm_round   = 1'b1;
        fsm_tap_post = (step == 4'd2) && tap_free;
        fsm_tap_addr = write_address(kind, slot, order, bank, channel);
      end

      PASS_END: begin
        read_select = (step >= 4'd6) ? 2'(step - 4'd6) : 2'd0;
        norm_shift  = scale;
        norm_round  = 1'b1;
        if (step == 4'd7 && tap_free) begin
          fsm_tap_post = 1'b1;
          fsm_tap_addr = (pass < 4'd12) ? R_BASE + 8'(pass) : R_BASE + 8'(pass) + 8'(pass) - 8'd18;
        end
        if (step == 4'd9 && tap_free) begin
          fsm_tap_post = 1'b1;
          fsm_tap_addr = (pass < 4'd12) ? G_BASE + 8'd6 + angle_step_1
                                        : R_BASE + 8'(pass) + 8'(pass) - 8'd17;
        end
      end

      LEV_INIT: begin
        fsm_tap_post = (step <= 4'd1) && tap_free;
        fsm_tap_addr = A_BASE + (step[0] ? A_BANK : 8'd0);
      end

      LEV_DIVIDE: begin
        divide_use   = (lev_step == L_KAPPA) ? D_KAPPA : D_MU;
        divide_start = (step == 4'd0) || (step == 4'd2);
        read_select  = {1'b0, step[1]};
      end

      LEV_ERROR: begin
        case (step)
          4'd0: begin
            mac_issue = 1'b1;
            a_source  = A_COEF_RE;
            b_source  = B_COEF_RE;
            mac_load  = 1'b1;
            mac_tag   = X_HALF_23;
          end
          4'd1: begin
            mac_issue = 1'b1;
            a_source  = A_COEF_IM;
            b_source  = B_COEF_IM;
          end
          4'd3: begin
            mac_issue    = 1'b1;
            a_source     = A_POWER;
            b_source     = B_ERROR;
            mac_target   = 2'd1;
            mac_load     = 1'b1;
            mac_subtract = 1'b1;
            mac_tag      = X_ERROR;
          end
          default: begin
          end
        endcase
        read_select = (step >= 4'd4) ? 2'd1 : 2'd0;
        norm_shift  = 7'sd23;
      end

      SEND_FETCH: begin
        fsm_tap_post  = (step == 4'd0) && tap_free;
        fsm_tap_write = 1'b0;
        fsm_tap_addr  = 8'({channel, 3'd0}) + 8'({channel, 2'd0}) + 8'(word_index) - 8'd1;
      end

      default: begin
      end
    endcase
  end

  // Packet words
  assign status          = fit_ok ? 2'd0 : (taps_valid[channel] ? 2'd1 : 2'd2);
  assign sequence_number = sent[channel] ? packet_info[channel][7:0] + 8'd1 : 8'd0;
  assign header          = {1'b0, occupied_count, 6'd0, status, sequence_number, 6'd0, channel};
  assign tap_re_rounded  = 17'((u_re + 26'sd128) >>> 8);
  assign tap_im_rounded  = 17'((u_im + 26'sd128) >>> 8);
  assign tap_word        = {saturate_16(tap_re_rounded), saturate_16(tap_im_rounded)};
  assign word_data       = word_first ? header : ((status == 2'd2) ? 32'd0 : tap_word);

  function automatic logic [15:0] saturate_16(logic signed [16:0] v);
    if (v > 17'sd32767) begin
      saturate_16 = 16'h7fff;
    end else if (v < -17'sd32768) begin
      saturate_16 = 16'h8000;
    end else begin
      saturate_16 = v[15:0];
    end
  endfunction

  assign sum = {1'b0, pk_q} + {1'b0, pm_q};

  // A pair is occupied when its power sum exceeds the threshold times its count
  assign occupied = (captured_pair >= 7'd2) && (count_q != 12'd0) && !read_value[53] && (read_value != '0);

  // Take a quotient once the port that stores it is free, est_mem for estimates and tap_mem for
  // weights
  assign divide_available = divide_ready || divide_done;
  assign divide_consume   = (state == EST_DIVIDE) && divide_available
                          && ((divide_use_q == D_GAIN || divide_use_q == D_PHASE) ? !est_req
                                                                                  : !tap_req && !est_req);

  // Give the memory ports to loop reads first, then to the loop's write, then to the sequencer.
  // A fit pass reads its weight word at the edge that starts a slot. A Levinson slot reads V
  // one cycle and U two cycles into the slot, because V is multiplied until cycle 3 and U
  // starts an accumulator at the end of cycle 4.
  assign post_v     = tap_free && want_v;
  assign post_u     = tap_free && !want_v && (want_u || (start_slot && fit_loop && need_u_fetch));
  assign post_write = tap_free && !post_u && !post_v && want_write;
  assign post_xn    = est_free && (want_xn || (start_slot && need_x_fetch));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_req   <= 1'b0;
      tap_write <= 1'b0;
      tap_addr  <= '0;
      tap_tag   <= T_NONE;
      est_req   <= 1'b0;
      est_write <= 1'b0;
      est_addr  <= '0;
    end else begin
      if (post_v) begin
        tap_req   <= 1'b1;
        tap_write <= 1'b0;
        tap_addr  <= v_addr;
        tap_tag   <= T_V;
      end else if (post_u) begin
        tap_req   <= 1'b1;
        tap_write <= 1'b0;
        tap_addr  <= u_addr;
        if (kind == K_GPASS || (kind == K_RPASS && !fetch_slot[0])) begin
          tap_tag <= T_U_WEIGHTS;
        end else if (kind == K_RPASS) begin
          tap_tag <= T_V_WEIGHTS;
        end else begin
          tap_tag <= T_U;
        end
      end else if (post_write) begin
        tap_req   <= 1'b1;
        tap_write <= 1'b1;
        tap_addr  <= write_addr_q;
        tap_tag   <= T_NONE;
      end else if (fsm_tap_post) begin
        tap_req   <= 1'b1;
        tap_write <= fsm_tap_write;
        tap_addr  <= fsm_tap_addr;
        tap_tag   <= fsm_tap_write ? T_NONE : T_U;
      end else if (tap_free) begin
        tap_req <= 1'b0;
      end

      if (post_xn) begin
        est_req   <= 1'b1;
        est_write <= 1'b0;
        est_addr  <= xn_addr;
      end else if (fsm_est_post) begin
        est_req   <= 1'b1;
        est_write <= 1'b1;
        est_addr  <= fsm_est_addr;
      end else if (est_free) begin
        est_req <= 1'b0;
      end
    end
  end

  // Follow granted reads to their data, two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_tag_1 <= T_NONE;
      tap_tag_2 <= T_NONE;
      est_tag_1 <= 1'b0;
      est_tag_2 <= 1'b0;
    end else begin
      tap_tag_1 <= (tap_req && tap_gnt && !tap_write) ? tap_tag : T_NONE;
      tap_tag_2 <= tap_tag_1;
      est_tag_1 <= est_req && est_gnt && !est_write;
      est_tag_2 <= est_tag_1;
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      kind               <= K_GPASS;
      lev_step           <= L_BETA;
      fit_ok             <= 1'b0;
      step               <= '0;
      stat_req           <= 1'b0;
      restart            <= '0;
      pair_ready         <= 1'b0;
      limit_step         <= '0;
      pair_decided       <= 1'b0;
      occupied_q         <= 1'b0;
      divide_ready       <= 1'b0;
      divide_use_q       <= D_GAIN;
      numerator_negative <= 1'b0;
      u_ready            <= 1'b0;
      v_ready            <= 1'b0;
      xn_valid           <= 1'b0;
      order              <= '0;
      bank               <= 1'b0;
      cycle              <= '0;
      hold               <= 1'b0;
      want_u             <= 1'b0;
      want_v             <= 1'b0;
      want_xn            <= 1'b0;
      want_write         <= 1'b0;
      taps_valid         <= '0;
      word_valid         <= 1'b0;
      word_first         <= 1'b0;
      word_last          <= 1'b0;
      word_index         <= '0;
    end else begin
      stat_req   <= 1'b0;
      restart    <= '0;
      want_u     <= (want_u || (start_slot && need_u_fetch)) && !post_u;
      want_v     <= (want_v || (start_slot && need_v_fetch)) && !post_v;
      want_xn    <= (want_xn || (start_slot && need_x_fetch)) && !post_xn;
      want_write <= want_write && !post_write;

      if (divide_start) begin
        divide_use_q       <= divide_use;
        numerator_negative <= divide_value[54];
      end
      divide_ready <= divide_available && !divide_consume && (state == EST_DIVIDE);

      // Decide the occupancy of the pair that arrived
      case (limit_step)
        2'd0: begin
          if (pair_ready) begin
            pair_ready <= 1'b0;
            limit_step <= 2'd1;
          end
        end
        2'd1: begin
          limit_step <= 2'd2;
        end
        default: begin
          if (mac_idle) begin
            occupied_q   <= occupied;
            pair_decided <= 1'b1;
            limit_step   <= 2'd0;
          end
        end
      endcase

      case (state)
        IDLE: begin
          if (start_service) begin
            fit_ok   <= 1'b0;
            stat_req <= 1'b1;
            state    <= EST_WAIT;
          end
        end

        // Estimates and weights, one pair at a time
        EST_WAIT: begin
          if (pair_decided && occupied_q) begin
            pair_decided <= 1'b0;
            state        <= EST_DIVIDE;
          end else if (fsm_tap_post) begin
            pair_decided <= 1'b0;
            if (captured_pair != 7'd127) begin
              stat_req <= 1'b1;
            end else begin
              state <= FIT_START;
            end
          end
        end

        EST_DIVIDE: begin
          if (divide_consume) begin
            case (divide_use_q)
              D_GAIN, D_PHASE: begin
              end
              D_WK: begin
                if (pair_q != 7'd127) begin
                  stat_req <= 1'b1;
                end
              end
              default: begin
                state <= (pair_q == 7'd127) ? FIT_START : EST_WAIT;
              end
            endcase
          end
        end

        // Form the normal equations in 15 passes over the pairs. Passes 0 to 5 give R(e) and G(6 + e),
        // passes 6 to 11 give G(6 + e) for e = -1 to -6, and passes 12 to 14 give two R each.
        FIT_START: begin
          if (occupied_count < 7'd12) begin
            state <= SEND_HEADER;
          end else begin
            kind  <= K_GPASS;
            state <= LOOP_ENTER;
          end
        end

        LOOP_ENTER: begin
          cycle      <= final_cycle(kind);
          hold       <= 1'b1;
          want_u     <= need_u(kind, first_slot(kind), final_slot(kind, order), order);
          want_v     <= need_v(kind, first_slot(kind), final_slot(kind, order));
          want_xn    <= need_x(kind, first_slot(kind), final_slot(kind, order));
          want_write <= 1'b0;
          xn_valid   <= 1'b0;
          state      <= LOOP_RUN;
        end

        LOOP_RUN: begin
          if (start_slot) begin
            logic signed [7:0] s;
            s = slot + 8'sd1;
            cycle <= '0;
            hold  <= 1'b0;
            if (kind == K_GPASS) begin
              if (!s[0]) begin
                xn_valid <= 1'b0;
              end
            end
          end else if (cycle == cycle_last) begin
            if (!hold) begin
              if (slot == slot_last) begin
                step  <= '0;
                state <= LOOP_DRAIN;
              end else begin
                hold <= 1'b1;
              end
            end
          end else begin
            cycle <= cycle + 3'd1;
          end

          // Write the result of the previous slot of an update loop
          if ((kind == K_AUPD || kind == K_XUPD) && slot != first_slot(kind)) begin
            if (cycle == 3'd2) begin
              want_write <= 1'b1;
            end
          end
        end

        LOOP_DRAIN: begin
          case (step)
            4'd0: begin
              if (mac_idle) begin
                case (kind)
                  K_GPASS, K_RPASS: begin
                    state <= PASS_END;
                  end
                  K_BETA: begin
                    lev_step <= L_KAPPA;
                    state    <= LEV_NEXT;
                  end
                  K_DELTA: begin
                    lev_step <= L_MU;
                    state    <= LEV_NEXT;
                  end
                  default: begin
                    step <= 4'd1;
                  end
                endcase
              end
            end
            4'd1: begin
              if (!tap_req && !want_write) begin
                step <= 4'd2;
              end
            end
            4'd2: begin
              if (fsm_tap_post) begin
                step <= 4'd3;
              end
            end
            default: begin
              if (!tap_req) begin
                if (kind == K_AUPD) begin
                  bank     <= ~bank;
                  lev_step <= L_ERROR;
                  state    <= LEV_NEXT;
                end else if (order == 4'd11) begin
                  taps_valid[channel] <= 1'b1;
                  fit_ok              <= 1'b1;
                  state               <= SEND_HEADER;
                end else begin
                  order    <= order + 4'd1;
                  lev_step <= L_BETA;
                  state    <= LEV_NEXT;
                end
              end
            end
          endcase
        end

        // Round, normalize and store the outputs of a pass
        PASS_END: begin
          case (step)
            4'd0: begin
              if (mac_idle) begin
                if (pass == 4'd0 && read_value == '0) begin
                  state <= SEND_HEADER;
                end else begin
                  step <= (pass >= 4'd6 && pass < 4'd12) ? 4'd8 : 4'd6;
                end
              end
            end
            4'd6, 4'd8: begin
              if (!tap_req) begin
                step <= step + 4'd1;
              end
            end
            4'd7, 4'd9: begin
              if (fsm_tap_post) begin
                step <= step + 4'd1;
              end
            end
            default: begin
              if (!tap_req) begin
                if (pass == 4'd14) begin
                  step  <= '0;
                  state <= LEV_INIT;
                end else begin
                  logic [3:0] next;
                  next  = pass + 4'd1;
                  state <= LOOP_ENTER;
                  if (next >= 4'd12) begin
                    kind <= K_RPASS;
                  end else begin
                    kind <= K_GPASS;
                  end
                end
              end
            end
          endcase
        end

        // Start the recursion with a(0) = 2^20 in both predictor banks, then order 0 gives x(0)
        LEV_INIT: begin
          if (step <= 4'd1) begin
            if (fsm_tap_post) begin
              step <= step + 4'd1;
            end
          end else if (!tap_req) begin
            order    <= '0;
            bank     <= 1'b0;
            lev_step <= L_DELTA;
            state    <= LEV_NEXT;
          end
        end

        LEV_NEXT: begin
          step <= '0;
          case (lev_step)
            L_BETA: begin
              kind  <= K_BETA;
              state <= LOOP_ENTER;
            end
            L_AUPD: begin
              kind  <= K_AUPD;
              state <= LOOP_ENTER;
            end
            L_DELTA: begin
              kind  <= K_DELTA;
              state <= LOOP_ENTER;
            end
            L_XUPD: begin
              kind  <= K_XUPD;
              state <= LOOP_ENTER;
            end
            L_ERROR: begin
              state <= LEV_ERROR;
            end
            default: begin
              state <= LEV_DIVIDE;
            end
          endcase
        end

        LEV_DIVIDE: begin
          case (step)
            4'd0, 4'd2: begin
              step <= step + 4'd1;
            end
            4'd1: begin
              if (divide_done) begin
                step <= 4'd2;
              end
            end
            default: begin
              if (divide_done) begin
                lev_step <= (lev_step == L_KAPPA) ? L_AUPD : L_XUPD;
                state    <= LEV_NEXT;
              end
            end
          endcase
        end

        LEV_ERROR: begin
          case (step)
            4'd2, 4'd4: begin
              if (mac_idle) begin
                step <= step + 4'd1;
              end
            end
            4'd5: begin
              lev_step <= L_DELTA;
              state    <= LEV_NEXT;
            end
            default: begin
              step <= step + 4'd1;
            end
          endcase
        end

        // Send the header, then 12 taps read back from tap_mem, or zeros
        SEND_HEADER: begin
          word_valid <= 1'b1;
          word_first <= 1'b1;
          word_last  <= 1'b0;
          word_index <= '0;
          state      <= SEND_WAIT;
        end

        SEND_WAIT: begin
          if (word_taken) begin
            if (word_last) begin
              word_valid <= 1'b0;
              word_last  <= 1'b0;
              state      <= IDLE;
            end else begin
              word_index <= word_index + 4'd1;
              word_first <= 1'b0;
              if (status == 2'd2) begin
                word_last <= (word_index == 4'd11);
              end else begin
                word_valid <= 1'b0;
                step       <= '0;
                state      <= SEND_FETCH;
              end
            end
          end
        end

        SEND_FETCH: begin
          if (step == 4'd0) begin
            if (fsm_tap_post) begin
              step <= 4'd1;
            end
          end else if (u_ready) begin
            word_valid <= 1'b1;
            word_last  <= (word_index == 4'd12);
            state      <= SEND_WAIT;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Capture a pair, and restart the channel once its last pair is read
      if (stat_valid) begin
        pair_ready <= 1'b1;
        if (stat_pair == 7'd127) begin
          restart[channel] <= 1'b1;
        end
      end

      // Flag the read data, which a slot starting at this edge takes at once
      if (start_slot || (state == SEND_FETCH && step == 4'd0) || state == LOOP_ENTER) begin
        u_ready <= 1'b0;
        v_ready <= 1'b0;
      end else begin
        u_ready <= u_now;
        v_ready <= v_now;
      end
      if (est_tag_2) begin
        xn_valid <= 1'b1;
      end
    end
  end

  // Gate the service's settings outside its start
  iqe_clock_gate u_service_gate (
    .clk         (clk),
    .enable      (start_service),
    .test_enable (test_enable),
    .gated_clk   (service_clk)
  );

  always_ff @(posedge service_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel  <= '0;
      period_q <= '0;
      limit_q  <= '0;
    end else if (state == IDLE && start_service) begin
      channel  <= queue[0];
      period_q <= period_n;
      limit_q  <= threshold;
    end
  end

  // Gate the pair under estimate outside its arrival
  iqe_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stat_valid),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_q          <= '0;
      pm_q          <= '0;
      cr_q          <= '0;
      ci_q          <= '0;
      count_q       <= '0;
      captured_pair <= '0;
    end else if (stat_valid) begin
      pk_q          <= stat_pk;
      pm_q          <= stat_pm;
      cr_q          <= stat_cr;
      ci_q          <= stat_ci;
      count_q       <= stat_count;
      captured_pair <= stat_pair;
    end
  end

  // Gate the estimate words and pair counters outside a decided pair or a quotient
  assign estimate_load = start_service
                       || (state == EST_WAIT && pair_decided)
                       || (state == EST_DIVIDE && divide_available);

  iqe_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_load),
    .test_enable (test_enable),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_count <= '0;
      pair_q         <= '0;
      stat_pair      <= '0;
      est_wdata      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_service) begin
            occupied_count <= '0;
            stat_pair      <= '0;
          end
        end

        EST_WAIT: begin
          if (pair_decided && occupied_q) begin
            pair_q         <= captured_pair;
            occupied_count <= occupied_count + 7'd1;
          end else if (fsm_tap_post) begin
            pair_q <= captured_pair;
            if (captured_pair[0]) begin
              est_wdata[23:0] <= 24'h800800;
            end else begin
              est_wdata[47:24] <= 24'h800800;
            end
            if (captured_pair != 7'd127) begin
              stat_pair <= captured_pair + 7'd1;
            end
          end
        end

        EST_DIVIDE: begin
          if (divide_consume) begin
            case (divide_use_q)
              D_GAIN: begin
                if (pair_q[0]) begin
                  est_wdata[23:12] <= estimate_value;
                end else begin
                  est_wdata[47:36] <= estimate_value;
                end
              end
              D_PHASE: begin
                if (pair_q[0]) begin
                  est_wdata[11:0] <= estimate_value;
                end else begin
                  est_wdata[35:24] <= estimate_value;
                end
              end
              D_WK: begin
                if (pair_q != 7'd127) begin
                  stat_pair <= pair_q + 7'd1;
                end
              end
              default: begin
              end
            endcase
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Gate the tap_mem write data outside the states that store a word
  assign write_load = (state == EST_WAIT && pair_decided)
                    || (state == EST_DIVIDE && divide_available)
                    || (state == LOOP_RUN && (kind == K_AUPD || kind == K_XUPD))
                    || state == LOOP_DRAIN
                    || state == PASS_END
                    || state == LEV_INIT;

  iqe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      tap_wdata    <= '0;
    end else begin
      case (state)
        EST_WAIT: begin
          if (fsm_tap_post) begin
            tap_wdata <= '0;
          end
        end

        EST_DIVIDE: begin
          if (divide_consume) begin
            case (divide_use_q)
              D_GAIN, D_PHASE: begin
              end
              D_WK: begin
                tap_wdata[47:24] <= weight_value;
              end
              default: begin
                tap_wdata[23:0] <= weight_value;
              end
            endcase
          end
        end

        LOOP_RUN: begin
          if ((kind == K_AUPD || kind == K_XUPD) && slot != first_slot(kind)) begin
            if (cycle == 3'd1) begin
              tap_wdata[47:24] <= norm_value;
            end
            if (cycle == 3'd2) begin
              tap_wdata[23:0] <= norm_value;
              write_addr_q    <= write_address(kind, slot - 8'sd1, order, bank, channel);
            end
          end
        end

        LOOP_DRAIN: begin
          case (step)
            4'd1: begin
              if (!tap_req && !want_write) begin
                tap_wdata[47:24] <= norm_value;
              end
            end
            4'd2: begin
              tap_wdata[23:0] <= norm_value;
            end
            default: begin
            end
          endcase
        end

        PASS_END: begin
          case (step)
            4'd6, 4'd8: begin
              if (!tap_req) begin
                if (step == 4'd6 && pass == 4'd0) begin
                  tap_wdata[47:24] <= loaded_value;
                end else begin
                  tap_wdata[47:24] <= norm_value;
                end
              end
            end
            4'd7, 4'd9: begin
              tap_wdata[23:0] <= norm_value;
            end
            default: begin
            end
          endcase
        end

        LEV_INIT: begin
          tap_wdata <= {24'h100000, 24'd0};
        end

        default: begin
        end
      endcase
    end
  end

  // Gate the estimate word of the fit outside its read data
  iqe_clock_gate u_xn_gate (
    .clk         (clk),
    .enable      (est_tag_2),
    .test_enable (test_enable),
    .gated_clk   (xn_clk)
  );

  always_ff @(posedge xn_clk or negedge rst_n) begin
    if (!rst_n) begin
      xn <= '0;
    end else if (est_tag_2) begin
      xn <= est_rdata;
    end
  end

  // Gate U outside its read data and the Levinson loops, which clear it
  assign u_load = (tap_tag_2[2] && !tap_tag_2[1]) || (state == LOOP_RUN && !fit_loop);

  iqe_clock_gate u_u_gate (
    .clk         (clk),
    .enable      (u_load),
    .test_enable (test_enable),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge u_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_re <= '0;
      u_im <= '0;
    end else begin
      if (start_slot) begin
        logic signed [7:0] s;
        s = slot + 8'sd1;
        if (!fit_loop && !need_u(kind, s, slot_last, order)) begin
          u_re <= '0;
          u_im <= '0;
        end
      end
      if (tap_tag_2[2] && !tap_tag_2[1]) begin
        u_re <= read_re;
        u_im <= read_im;
      end
    end
  end

  // Gate V outside its read data and the products that a G pass keeps
  assign v_load = (tap_tag_2[2] && tap_tag_2[1])
                || (state == LOOP_RUN && kind == K_GPASS && (cycle == 3'd2 || cycle == 3'd3));

  iqe_clock_gate u_v_gate (
    .clk         (clk),
    .enable      (v_load),
    .test_enable (test_enable),
    .gated_clk   (v_clk)
  );

  always_ff @(posedge v_clk or negedge rst_n) begin
    if (!rst_n) begin
      v_re <= '0;
      v_im <= '0;
    end else begin
      if (state == LOOP_RUN) begin
        if (kind == K_GPASS && cycle == 3'd2) begin
          v_re <= product_rounded;
        end
        if (kind == K_GPASS && cycle == 3'd3) begin
          v_im <= product_rounded;
        end
      end
      if (tap_tag_2[2] && tap_tag_2[1]) begin
        v_re <= read_re;
        v_im <= read_im;
      end
    end
  end

  // Gate the estimate fields outside the last cycle of a G pass slot
  assign field_load = state == LOOP_RUN && kind == K_GPASS && cycle == cycle_last;

  iqe_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_load),
    .test_enable (test_enable),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_q       <= '0;
      phase_q      <= '0;
      gain_phase_q <= '0;
    end else if (start_slot) begin
      if (kind == K_GPASS) begin
        gain_q       <= xn_half[23:12];
        phase_q      <= xn_half[11:0];
        gain_phase_q <= 13'(signed'(xn_half[23:12])) + 13'(signed'(xn_half[11:0]));
      end
    end
  end

  // Gate the slot and its angles outside a loop's entry and the last cycle of a slot
  assign slot_load = state == LOOP_ENTER || (state == LOOP_RUN && cycle == cycle_last);

  iqe_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot      <= '0;
      slot_last <= '0;
      angle_1   <= '0;
      angle_2   <= '0;
    end else begin
      case (state)
        LOOP_ENTER: begin
          slot      <= first_slot(kind) - 8'sd1;
          slot_last <= final_slot(kind, order);
          angle_1   <= angle_step_1;
          angle_2   <= angle_step_2;
        end

        LOOP_RUN: begin
          if (start_slot) begin
            slot    <= slot + 8'sd1;
            angle_1 <= angle_1 + angle_step_1;
            angle_2 <= angle_2 + angle_step_2;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Gate the pass, its scale and its angle steps outside the fit's start and a pass's end
  assign pass_load = state == FIT_START || state == PASS_END;

  iqe_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass         <= '0;
      scale        <= '0;
      angle_step_1 <= '0;
      angle_step_2 <= '0;
    end else begin
      case (state)
        FIT_START: begin
          if (occupied_count >= 7'd12) begin
            pass         <= '0;
            angle_step_1 <= '0;
            angle_step_2 <= '0;
          end
        end

        PASS_END: begin
          case (step)
            4'd0: begin
              if (mac_idle && pass == 4'd0 && read_value != '0) begin
                scale <= 7'(bit_length) - 7'sd22;
              end
            end
            4'd6, 4'd7, 4'd8, 4'd9: begin
            end
            default: begin
              if (!tap_req && pass != 4'd14) begin
                logic [3:0] next;
                next = pass + 4'd1;
                pass <= next;
                if (next >= 4'd12) begin
                  angle_step_1 <= 8'({next, 1'b0}) - 8'd18;
                  angle_step_2 <= 8'({next, 1'b0}) - 8'd17;
                end else begin
                  angle_step_1 <= (next <= 4'd5) ? 8'(next) : 8'd5 - 8'(next);
                  angle_step_2 <= '0;
                end
              end
            end
          endcase
        end

        default: begin
        end
      endcase
    end
  end

  // Gate the Levinson coefficient outside a quotient
  assign coefficient_load = state == LEV_DIVIDE && divide_done;

  iqe_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load),
    .test_enable (test_enable),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re <= '0;
      coef_im <= '0;
    end else if (state == LEV_DIVIDE) begin
      case (step)
        4'd0, 4'd2: begin
        end
        4'd1: begin
          if (divide_done) begin
            coef_re <= coefficient_value;
          end
        end
        default: begin
          if (divide_done) begin
            coef_im <= coefficient_value;
          end
        end
      endcase
    end
  end

  // Gate the prediction error outside the load of r(0) and the error step
  assign error_load = (state == PASS_END && step == 4'd6 && pass == 4'd0)
                    || (state == LEV_ERROR && step == 4'd5);

  iqe_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      case (state)
        PASS_END: begin
          if (step == 4'd6 && !tap_req && pass == 4'd0) begin
            error_q <= loaded_value;
          end
        end

        LEV_ERROR: begin
          if (step == 4'd5) begin
            error_q <= (norm_value < 24'sd1) ? 24'sd1 : norm_value;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Gate the packet records outside the last word of a packet
  assign packet_load = state == SEND_WAIT && word_last;

  iqe_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_load),
    .test_enable (test_enable),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
      for (int i = 0; i < 4; i++) begin
        packet_info[i] <= '0;
      end
    end else if (state == SEND_WAIT && word_taken && word_last) begin
      packet_info[channel] <= {occupied_count, 6'd0, status, sequence_number};
      sent[channel]        <= 1'b1;
    end
  end

  assign stat_channel = channel;

  // Turn a weight word {WK, WM} into WK + WM and WM - WK, and split other words into re and im
  always_comb begin
    if (tap_tag_2[0]) begin
      read_re = 26'({1'b0, tap_rdata[47:24]} + {1'b0, tap_rdata[23:0]});
      read_im = 26'(signed'({1'b0, tap_rdata[23:0]}) - signed'({1'b0, tap_rdata[47:24]}));
    end else begin
      read_re = 26'(signed'(tap_rdata[47:24]));
      read_im = 26'(signed'(tap_rdata[23:0]));
    end
  end

  // Pick the estimate fields of the pair a fit slot starts, the upper half of the word for an even pair
  assign xn_half = slot[0] ? xn[47:24] : xn[23:0];

endmodule
