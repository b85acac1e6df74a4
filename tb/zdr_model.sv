// ----------------------------------------------------------------------------
// zdr_model.sv  Bit-exact transaction-level reference model
// ----------------------------------------------------------------------------

package zdr_model;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------
  localparam int BINS         = 256;
  localparam int STACK_PLANES = 16;
  localparam int DEPTHS       = 4;
  localparam int MAX_LANES    = 8;

  localparam bit [7:0] ADDR_ID        = 8'h00;
  localparam bit [7:0] ADDR_COMMAND   = 8'h04;
  localparam bit [7:0] ADDR_STATUS    = 8'h08;
  localparam bit [7:0] ADDR_KP        = 8'h0C;
  localparam bit [7:0] ADDR_KI        = 8'h10;
  localparam bit [7:0] ADDR_SLEW      = 8'h14;
  localparam bit [7:0] ADDR_RESULT    = 8'h18;
  localparam bit [7:0] ADDR_PLANES    = 8'h1C;
  localparam bit [7:0] ADDR_BASE_CODE = 8'h20;

  localparam int STATUS_STACK_VALID   = 0;
  localparam int STATUS_CAPTURE_BUSY  = 1;
  localparam int STATUS_CORE_RESET    = 2;
  localparam int STATUS_BASE_CLAMPED  = 8;
  localparam int STATUS_EDGE_PEAK     = 9;
  localparam int STATUS_FRAMING_ERROR = 10;
  localparam int STATUS_NO_STACK      = 11;
  localparam int STATUS_CAPTURE_LOST  = 12;

  localparam int KP_RESET        = 'h0000;
  localparam int KI_RESET        = 'h0000;
  localparam int SLEW_RESET      = 'h0100;
  localparam int BASE_CODE_RESET = 'h8000;

  // Core events reach STATUS, RESULT and PLANES through clock crossings and
  // pipeline stages that the specification does not count, so a read this
  // many core cycles after an event is the first one that is judged.
  localparam longint SETTLE_CYCLES         = 48;
  localparam longint RESET_SETTLE_CYCLES   = 8;
  localparam longint CAPTURE_SETTLE_CYCLES = 16;

  // A configuration change this close to a plane's first beat may or may not
  // be in the plane's context. Either whole context is accepted there.
  localparam longint CONTEXT_WINDOW = 4;

  // A capture request is taken as reaching the core within this many cycles.
  localparam longint CAPTURE_MARGIN = 16;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef enum int {
    PLANE_SCORED,
    PLANE_CAPTURE,
    PLANE_NO_STACK
  } plane_kind_t;

  typedef struct {
    int kp;
    int ki;
    int slew;
    int base_code [DEPTHS];
  } config_t;

  typedef struct {
    int depth;
    int base_requested;
    int base_used;
    bit clamped;
    int kp;
    int ki;
    int slew;
    int base_code;
  } plane_context_t;

  typedef struct {
    longint score [MAX_LANES];
    int     best;
    bit     edge_peak;
    int     offset;
    int     error;
  } plane_fit_t;

  typedef struct {
    int proportional;
    int integrator;
    int raw_code;
    int code;
  } servo_step_t;

  typedef struct {
    int          depth;
    int          code;
    int          integrator;
    bit          has_alternative;
    int          alternative_code;
    int          alternative_integrator;
    bit [31:0]   result_word;
    bit          edge_peak;
    bit          clamped;
    longint      accept_cycle;
    longint      first_valid_cycle;
    plane_fit_t  fit;
  } expected_code_t;

  typedef struct {
    bit [31:0] value;
    bit [31:0] mask;
  } expected_read_t;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------
  function automatic int part_real(bit [23:0] bin_value);
    return int'($signed(bin_value[11:0]));
  endfunction

  function automatic int part_imag(bit [23:0] bin_value);
    return int'($signed(bin_value[23:12]));
  endfunction

  function automatic bit [23:0] bin_of_beat(bit [31:0] data);
    return {data[27:16], data[11:0]};
  endfunction

  function automatic bit [23:0] make_bin(int real_part, int imag_part);
    bit [11:0] real_bits;
    bit [11:0] imag_bits;
    real_bits = real_part[11:0];
    imag_bits = imag_part[11:0];
    return {imag_bits, real_bits};
  endfunction

  // Real part of live times the conjugate reference
  function automatic longint bin_product(bit [23:0] live, bit [23:0] reference);
    longint real_term;
    longint imag_term;
    real_term = longint'(part_real(live)) * longint'(part_real(reference));
    imag_term = longint'(part_imag(live)) * longint'(part_imag(reference));
    return real_term + imag_term;
  endfunction

  function automatic int window_base(int base_requested, int lanes);
    return (base_requested > STACK_PLANES - lanes) ? STACK_PLANES - lanes : base_requested;
  endfunction

  function automatic int best_lane(longint score [MAX_LANES], int lanes);
    int best;
    best = 0;
    for (int k = 1; k < lanes; k++) begin
      if (score[k] > score[best]) begin
        best = k;
      end
    end
    return best;
  endfunction

  // Vertex offset in Q1.10, rounded to nearest with ties away from zero
  function automatic int vertex_offset(longint a, longint b);
    longint numerator;
    longint denominator;
    longint magnitude;
    longint rounded;
    numerator = 512 * (a - b);
    denominator = a + b;
    magnitude = (numerator < 0) ? -numerator : numerator;
    rounded = (2 * magnitude + denominator) / (2 * denominator);
    return int'((numerator < 0) ? -rounded : rounded);
  endfunction

  function automatic int saturate_signed24(longint value);
    if (value > 64'sd8388607) begin
      return 8388607;
    end
    if (value < -64'sd8388608) begin
      return -8388608;
    end
    return int'(value);
  endfunction

  function automatic int saturate_unsigned16(longint value);
    if (value > 64'sd65535) begin
      return 65535;
    end
    if (value < 0) begin
      return 0;
    end
    return int'(value);
  endfunction

  function automatic int signed16(int register_value);
    bit [15:0] bits;
    bits = register_value[15:0];
    return int'($signed(bits));
  endfunction

  function automatic plane_fit_t fit_plane(longint score [MAX_LANES], plane_context_t plane_context, int lanes);
    plane_fit_t fit;
    longint a;
    longint b;
    fit.score = score;
    fit.best = best_lane(score, lanes);
    fit.edge_peak = (fit.best == 0) || (fit.best == lanes - 1);
    if (fit.edge_peak) begin
      fit.offset = 0;
    end else begin
      a = score[fit.best] - score[fit.best - 1];
      b = score[fit.best] - score[fit.best + 1];
      fit.offset = vertex_offset(a, b);
    end
    fit.error = 1024 * (plane_context.base_used + fit.best - plane_context.base_requested)
              - 512 * (lanes - 1) + fit.offset;
    return fit;
  endfunction

  function automatic servo_step_t servo_step(plane_context_t plane_context, int error, int integrator_old,
                                             bit last_valid, int last_code);
    servo_step_t step;
    longint sum;
    int last;
    int change;
    step.proportional = int'((longint'(plane_context.kp) * longint'(error)) >>> 14);
    step.integrator = saturate_signed24(longint'(integrator_old) + ((longint'(plane_context.ki) * longint'(error)) >>> 6));
    sum = longint'(plane_context.base_code) + longint'(step.proportional) + (longint'(step.integrator) >>> 8);
    step.raw_code = saturate_unsigned16(sum);
    last = last_valid ? last_code : plane_context.base_code;
    change = step.raw_code - last;
    if (change > plane_context.slew) begin
      change = plane_context.slew;
    end
    if (change < -plane_context.slew) begin
      change = -plane_context.slew;
    end
    step.code = last + change;
    return step;
  endfunction

  function automatic bit [31:0] result_word(plane_fit_t fit, plane_context_t plane_context);
    bit [31:0] word;
    bit [10:0] offset_bits;
    offset_bits = fit.offset[10:0];
    word = '0;
    word[10:0] = offset_bits;
    word[14:12] = fit.best[2:0];
    word[16] = fit.edge_peak;
    word[17] = plane_context.clamped;
    word[19:18] = plane_context.depth[1:0];
    word[23:20] = plane_context.base_used[3:0];
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Block model
  // --------------------------------------------------------------------------
  class zdr_reference;

    int lanes;

    // Register file
    config_t configuration;
    config_t configuration_before;
    longint  configuration_change_cycle;
    bit      axi_in_reset;

    // Sticky status bits
    bit     sticky_value   [32];
    bit     sticky_unknown [32];
    int     sticky_open    [32];
    longint sticky_settle  [32];

    // Core status seen across the crossing
    bit     live_value  [3];
    longint live_settle [3];

    // Reference stack and capture
    bit [23:0] stack [STACK_PLANES][BINS];
    bit        stack_valid;
    bit        capture_requested;
    bit        capture_running;
    int        capture_slot;
    longint    capture_request_cycle;
    bit        capture_uncertain;
    bit        core_in_reset;
    longint    core_reset_cycle;

    // Framing and the plane in flight
    int             beat;
    bit             discarding;
    plane_kind_t    kind;
    plane_context_t current_context;
    plane_context_t alternative_context;
    bit [5:0]       plane_user;
    bit             has_alternative;
    longint         plane_start_cycle;
    bit             clamp_open;
    bit             no_stack_open;
    bit [23:0]      live [BINS];

    // Servo state
    int integrator [DEPTHS];
    int last_code  [DEPTHS];
    bit last_valid [DEPTHS];

    // Results
    expected_code_t pending [$];
    bit [31:0]      result_value;
    int             planes_value;
    longint         result_settle;

    // Bench-side notes
    string problem [$];

    function new(int lanes_in);
      lanes = lanes_in;
      for (int plane = 0; plane < STACK_PLANES; plane++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          stack[plane][bin] = '0;
        end
      end
      for (int index = 0; index < 32; index++) begin
        sticky_value[index] = 0;
        sticky_unknown[index] = 0;
        sticky_open[index] = 0;
        sticky_settle[index] = 0;
      end
      for (int index = 0; index < 3; index++) begin
        live_value[index] = 0;
        live_settle[index] = 0;
      end
      axi_in_reset = 0;
      core_in_reset = 0;
      plane_start_cycle = -1000;
      reset_core_state(0);
      reset_registers(0);
      configuration_before = configuration;
      configuration_change_cycle = -1000;
    endfunction

    // ------------------------------------------------------------------------
    // Sticky bit bookkeeping
    // ------------------------------------------------------------------------
    function void sticky_set(int index, longint now);
      if (axi_in_reset) begin
        sticky_maybe(index);
        return;
      end
      sticky_value[index] = 1;
      sticky_unknown[index] = 0;
      if (sticky_settle[index] < now + SETTLE_CYCLES) begin
        sticky_settle[index] = now + SETTLE_CYCLES;
      end
    endfunction

    function void sticky_maybe(int index);
      if (!sticky_value[index]) begin
        sticky_unknown[index] = 1;
      end
    endfunction

    function void sticky_open_event(int index);
      sticky_open[index]++;
    endfunction

    function void sticky_close_event(int index, bit happened, longint now);
      if (sticky_open[index] > 0) begin
        sticky_open[index]--;
      end
      if (happened) begin
        sticky_set(index, now);
      end else begin
        sticky_maybe(index);
        if (sticky_settle[index] < now + SETTLE_CYCLES) begin
          sticky_settle[index] = now + SETTLE_CYCLES;
        end
      end
    endfunction

    function bit sticky_settled(int index, longint now);
      return (sticky_open[index] == 0) && (now > sticky_settle[index]);
    endfunction

    function void sticky_clear(int index, longint now);
      if (!sticky_settled(index, now)) begin
        sticky_value[index] = 0;
        sticky_unknown[index] = 1;
      end else begin
        sticky_value[index] = 0;
        sticky_unknown[index] = 0;
      end
    endfunction

    function void live_set(int index, bit value, longint now);
      if (live_value[index] != value) begin
        live_value[index] = value;
        live_settle[index] = now + ((index == STATUS_CORE_RESET) ? RESET_SETTLE_CYCLES : CAPTURE_SETTLE_CYCLES);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void reset_registers(longint now);
      config_t next;
      next.kp = KP_RESET;
      next.ki = KI_RESET;
      next.slew = SLEW_RESET;
      for (int depth = 0; depth < DEPTHS; depth++) begin
        next.base_code[depth] = BASE_CODE_RESET;
      end
      apply_configuration(next, now);
    endfunction

    function void reset_core_state(longint now);
      beat = 0;
      discarding = 0;
      kind = PLANE_NO_STACK;
      has_alternative = 0;
      clamp_open = 0;
      no_stack_open = 0;
      stack_valid = 0;
      capture_requested = 0;
      capture_running = 0;
      capture_slot = 0;
      capture_request_cycle = -1000;
      capture_uncertain = 0;
      for (int depth = 0; depth < DEPTHS; depth++) begin
        integrator[depth] = 0;
        last_code[depth] = 0;
        last_valid[depth] = 0;
      end
      pending.delete();
      result_value = '0;
      planes_value = 0;
      result_settle = now + SETTLE_CYCLES;
    endfunction

    // First edge at which the core reset acts
    function void core_reset_begin(longint now);
      bit capture_cancelled;
      capture_cancelled = capture_requested || capture_running;
      // Events of planes that the reset cuts off may or may not have landed
      for (int index = 8; index < 13; index++) begin
        if (sticky_open[index] > 0) begin
          sticky_open[index] = 0;
          sticky_maybe(index);
          sticky_settle[index] = now + SETTLE_CYCLES;
        end
      end
      reset_core_state(now);
      core_in_reset = 1;
      core_reset_cycle = now;
      if (capture_cancelled) begin
        sticky_set(STATUS_CAPTURE_LOST, now);
      end
      live_set(STATUS_STACK_VALID, 0, now);
      live_set(STATUS_CAPTURE_BUSY, 0, now);
      live_set(STATUS_CORE_RESET, 1, now);
    endfunction

    // First edge after the core reset at which the core runs
    function void core_reset_end(longint now);
      core_in_reset = 0;
      live_set(STATUS_CORE_RESET, 0, now);
      result_settle = now + SETTLE_CYCLES;
    endfunction

    // First aclk edge at which the AXI4-Lite reset acts
    function void axi_reset_begin(longint now);
      axi_in_reset = 1;
      for (int index = 8; index < 13; index++) begin
        bit in_flight;
        in_flight = !sticky_settled(index, now);
        sticky_value[index] = 0;
        sticky_unknown[index] = in_flight;
      end
      // A requested capture that has not reached the core may be dropped
      if (capture_requested && (now - capture_request_cycle) < CAPTURE_MARGIN) begin
        capture_uncertain = 1;
      end
      reset_registers(now);
    endfunction

    function void axi_reset_end(longint now);
      axi_in_reset = 0;
      for (int index = 8; index < 13; index++) begin
        if (!sticky_settled(index, now)) begin
          sticky_unknown[index] = 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration and plane context
    // ------------------------------------------------------------------------
    function bit same_configuration(config_t first, config_t second);
      if (first.kp != second.kp || first.ki != second.ki || first.slew != second.slew) begin
        return 0;
      end
      for (int depth = 0; depth < DEPTHS; depth++) begin
        if (first.base_code[depth] != second.base_code[depth]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function plane_context_t context_of(config_t source, bit [5:0] user);
      plane_context_t result;
      result.depth = int'(user[1:0]);
      result.base_requested = int'(user[5:2]);
      result.base_used = window_base(result.base_requested, lanes);
      result.clamped = result.base_requested > STACK_PLANES - lanes;
      result.kp = signed16(source.kp);
      result.ki = signed16(source.ki);
      result.slew = source.slew;
      result.base_code = source.base_code[result.depth];
      return result;
    endfunction

    // A change right after a first beat gives that plane a second context
    function void apply_configuration(config_t next, longint now);
      if (same_configuration(next, configuration)) begin
        return;
      end
      configuration_before = configuration;
      configuration = next;
      configuration_change_cycle = now;
      if (beat > 0 && !discarding && now - plane_start_cycle <= CONTEXT_WINDOW) begin
        alternative_context = context_of(configuration, plane_user);
        has_alternative = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    function void register_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, longint now);
      bit [7:0] word_address;
      config_t next;
      word_address = {address[7:2], 2'b00};
      next = configuration;
      case (word_address)
        ADDR_COMMAND: begin
          if (strobe[0] && data[0]) begin
            capture_request(now);
          end
        end
        ADDR_STATUS: begin
          if (strobe[1]) begin
            for (int index = 8; index < 13; index++) begin
              if (data[index]) begin
                sticky_clear(index, now);
              end
            end
          end
        end
        ADDR_KP: next.kp = merge16(next.kp, data, strobe);
        ADDR_KI: next.ki = merge16(next.ki, data, strobe);
        ADDR_SLEW: next.slew = merge16(next.slew, data, strobe);
        ADDR_BASE_CODE, ADDR_BASE_CODE + 8'h04, ADDR_BASE_CODE + 8'h08, ADDR_BASE_CODE + 8'h0C: begin
          int depth;
          depth = int'(word_address[3:2]);
          next.base_code[depth] = merge16(next.base_code[depth], data, strobe);
        end
        default: begin
        end
      endcase
      apply_configuration(next, now);
    endfunction

    function int merge16(int old_value, bit [31:0] data, bit [3:0] strobe);
      bit [15:0] bits;
      bits = old_value[15:0];
      if (strobe[0]) begin
        bits[7:0] = data[7:0];
      end
      if (strobe[1]) begin
        bits[15:8] = data[15:8];
      end
      return int'(bits);
    endfunction

    function expected_read_t register_read(bit [7:0] address, longint now);
      expected_read_t expected;
      bit [7:0] word_address;
      word_address = {address[7:2], 2'b00};
      expected.value = '0;
      expected.mask = '1;
      case (word_address)
        ADDR_ID: expected.value = {16'h5A44, 8'h01, 8'(lanes)};
        ADDR_STATUS: begin
          for (int index = 0; index < 3; index++) begin
            expected.value[index] = live_value[index];
            if (now <= live_settle[index]) begin
              expected.mask[index] = 0;
            end
          end
          for (int index = 8; index < 13; index++) begin
            expected.value[index] = sticky_value[index];
            if (sticky_unknown[index] || !sticky_settled(index, now)) begin
              expected.mask[index] = 0;
            end
          end
        end
        ADDR_KP: expected.value = 32'(configuration.kp);
        ADDR_KI: expected.value = 32'(configuration.ki);
        ADDR_SLEW: expected.value = 32'(configuration.slew);
        ADDR_RESULT: begin
          expected.value = result_value;
          if (pending.size() > 0 || now <= result_settle) begin
            expected.mask = '0;
          end
        end
        ADDR_PLANES: begin
          expected.value = 32'(planes_value & 'hFFFF);
          if (pending.size() > 0 || now <= result_settle) begin
            expected.mask = '0;
          end
        end
        ADDR_BASE_CODE, ADDR_BASE_CODE + 8'h04, ADDR_BASE_CODE + 8'h08, ADDR_BASE_CODE + 8'h0C: begin
          expected.value = 32'(configuration.base_code[int'(word_address[3:2])]);
        end
        default: begin
        end
      endcase
      return expected;
    endfunction

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    function void capture_request(longint now);
      // STATUS.CORE_RESET crosses to aclk, so a request taken on the first
      // aclk edge of a core reset counts as made just before it, and is lost.
      if (core_in_reset && now - core_reset_cycle <= 2) begin
        sticky_set(STATUS_CAPTURE_LOST, now);
        return;
      end
      if (core_in_reset) begin
        problem.push_back("capture request accepted while the core is in reset");
        return;
      end
      if (capture_requested || capture_running) begin
        return;
      end
      capture_requested = 1;
      capture_request_cycle = now;
      stack_valid = 0;
      live_set(STATUS_STACK_VALID, 0, now);
      live_set(STATUS_CAPTURE_BUSY, 1, now);
    endfunction

    function bit capture_busy();
      return capture_requested || capture_running;
    endfunction

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------
    function bit ready_expected();
      return !(beat == BINS - 1 && !discarding && kind == PLANE_SCORED && pending.size() >= 2);
    endfunction

    function bit at_plane_start();
      return beat == 0 && !discarding;
    endfunction

    function void start_plane(bit [5:0] user, longint now);
      plane_start_cycle = now;
      plane_user = user;
      if (capture_requested && now - capture_request_cycle < CAPTURE_MARGIN) begin
        problem.push_back("a plane starts while a capture request crosses to the core");
      end
      if (capture_uncertain) begin
        problem.push_back("a plane starts before the bench resolved a capture request cut by a reset");
      end
      if (capture_running) begin
        kind = PLANE_CAPTURE;
      end else if (capture_requested) begin
        capture_requested = 0;
        capture_running = 1;
        capture_slot = 0;
        kind = PLANE_CAPTURE;
      end else if (stack_valid) begin
        kind = PLANE_SCORED;
      end else begin
        kind = PLANE_NO_STACK;
      end
      current_context = context_of(configuration, user);
      has_alternative = 0;
      if (now - configuration_change_cycle <= CONTEXT_WINDOW) begin
        alternative_context = context_of(configuration_before, user);
        has_alternative = 1;
      end
      clamp_open = 0;
      no_stack_open = 0;
      if (current_context.clamped) begin
        if (kind == PLANE_SCORED) begin
          clamp_open = 1;
          sticky_open_event(STATUS_BASE_CLAMPED);
        end else begin
          sticky_maybe(STATUS_BASE_CLAMPED);
        end
      end
      if (kind == PLANE_NO_STACK) begin
        no_stack_open = 1;
        sticky_open_event(STATUS_NO_STACK);
      end
    endfunction

    function void drop_plane(longint now);
      sticky_set(STATUS_FRAMING_ERROR, now);
      if (clamp_open) begin
        sticky_close_event(STATUS_BASE_CLAMPED, 0, now);
      end
      if (no_stack_open) begin
        sticky_close_event(STATUS_NO_STACK, 0, now);
      end
      clamp_open = 0;
      no_stack_open = 0;
    endfunction

    function void accept_beat(bit [31:0] data, bit [5:0] user, bit last, longint now);
      if (discarding) begin
        if (last) begin
          discarding = 0;
        end
        return;
      end
      if (beat == 0) begin
        start_plane(user, now);
      end
      live[beat] = bin_of_beat(data);
      if (beat == BINS - 1) begin
        beat = 0;
        if (last) begin
          finish_plane(now);
        end else begin
          drop_plane(now);
          discarding = 1;
        end
      end else if (last) begin
        beat = 0;
        drop_plane(now);
      end else begin
        beat++;
      end
    endfunction

    function void finish_plane(longint now);
      case (kind)
        PLANE_CAPTURE: begin
          for (int bin = 0; bin < BINS; bin++) begin
            stack[capture_slot][bin] = live[bin];
          end
          capture_slot++;
          if (capture_slot == STACK_PLANES) begin
            capture_running = 0;
            stack_valid = 1;
            live_set(STATUS_STACK_VALID, 1, now);
            live_set(STATUS_CAPTURE_BUSY, 0, now);
          end
        end
        PLANE_NO_STACK: begin
          if (no_stack_open) begin
            sticky_close_event(STATUS_NO_STACK, 1, now);
          end
          no_stack_open = 0;
        end
        default: score_plane(now);
      endcase
    endfunction

    function plane_fit_t fit_of_live(plane_context_t plane_context);
      longint score [MAX_LANES];
      for (int k = 0; k < MAX_LANES; k++) begin
        score[k] = 0;
        if (k < lanes) begin
          for (int bin = 0; bin < BINS; bin++) begin
            score[k] += bin_product(live[bin], stack[plane_context.base_used + k][bin]);
          end
        end
      end
      return fit_plane(score, plane_context, lanes);
    endfunction

    function void score_plane(longint now);
      expected_code_t entry;
      servo_step_t step;
      servo_step_t alternative_step;
      plane_fit_t fit;
      int depth;
      depth = current_context.depth;
      fit = fit_of_live(current_context);
      step = servo_step(current_context, fit.error, integrator[depth], last_valid[depth], last_code[depth]);
      entry.depth = depth;
      entry.code = step.code;
      entry.integrator = step.integrator;
      entry.has_alternative = has_alternative;
      entry.alternative_code = step.code;
      entry.alternative_integrator = step.integrator;
      if (has_alternative) begin
        alternative_step = servo_step(alternative_context, fit.error, integrator[depth], last_valid[depth], last_code[depth]);
        entry.alternative_code = alternative_step.code;
        entry.alternative_integrator = alternative_step.integrator;
      end
      entry.result_word = result_word(fit, current_context);
      entry.edge_peak = fit.edge_peak;
      entry.clamped = clamp_open;
      entry.accept_cycle = now;
      entry.first_valid_cycle = -1;
      entry.fit = fit;
      pending.push_back(entry);
      integrator[depth] = step.integrator;
      last_code[depth] = step.code;
      last_valid[depth] = 1;
      result_value = entry.result_word;
      planes_value++;
      if (fit.edge_peak) begin
        sticky_open_event(STATUS_EDGE_PEAK);
      end
      clamp_open = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Focus link
    // ------------------------------------------------------------------------
    // Returns an empty string when the code is the expected one
    function string code_taken(int code, int depth, longint now);
      expected_code_t entry;
      string message;
      if (pending.size() == 0) begin
        return $sformatf("focus code %0d depth %0d with no scored plane outstanding", code, depth);
      end
      entry = pending.pop_front();
      message = "";
      if (depth != entry.depth) begin
        message = $sformatf("depth %0d, expected %0d", depth, entry.depth);
      end else if (code == entry.code) begin
        message = "";
      end else if (entry.has_alternative && code == entry.alternative_code) begin
        // The plane took the other whole context
        integrator[depth] = entry.alternative_integrator;
        last_code[depth] = entry.alternative_code;
        foreach (pending[later]) begin
          if (pending[later].depth == depth) begin
            problem.push_back("a later plane of the same depth was scored before the context was resolved");
          end
        end
      end else if (entry.has_alternative) begin
        message = $sformatf("code %0d, expected %0d or %0d", code, entry.code, entry.alternative_code);
      end else begin
        message = $sformatf("code %0d, expected %0d", code, entry.code);
      end
      if (entry.edge_peak) begin
        sticky_close_event(STATUS_EDGE_PEAK, 1, now);
      end
      if (entry.clamped) begin
        sticky_close_event(STATUS_BASE_CLAMPED, 1, now);
      end
      result_settle = now + SETTLE_CYCLES;
      return message;
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    // ------------------------------------------------------------------------
    // Outcomes that only the bench can resolve by observation
    // ------------------------------------------------------------------------
    function void force_capture_state(bit requested, bit running, int slot, bit valid, longint now);
      capture_requested = requested;
      capture_running = running;
      capture_slot = slot;
      stack_valid = valid;
      capture_request_cycle = now - CAPTURE_MARGIN;
      capture_uncertain = 0;
      live_set(STATUS_STACK_VALID, valid, now);
      live_set(STATUS_CAPTURE_BUSY, requested || running, now);
    endfunction

  endclass

endpackage
