package lto_reference;

  localparam int LANES = 8;
  localparam int TAPS = 8;
  localparam int MAIN = 3;
  localparam int SAMPLES = 512;
  localparam int WORDS = 32;
  localparam int PRBS_PERIOD = 8191;

  typedef struct {
    int full_scale;
    int main_floor;
    int cursor_target;
    int converge_threshold;
    int converge_needed;
    int revisit_period;
    int tap_step;
    int replica_step;
    int dead_band;
    int hold_off;
  } settings_t;

  typedef struct {
    longint cursor [4];
    longint isi [4];
    longint residual [TAPS];
    longint height [4];
    bit under_threshold;
    int width;
    int best_phase;
    int eye_height;
  } evaluation_t;

  typedef struct {
    int taps [TAPS];
    int rule;
  } update_t;

  bit prbs_bits [PRBS_PERIOD];
  bit prbs_built = 0;

  function automatic void build_prbs();
    for (int i = 0; i < 13; i++)
      prbs_bits[i] = 1'b1;
    for (int i = 13; i < PRBS_PERIOD; i++)
      prbs_bits[i] = prbs_bits[i-1] ^ prbs_bits[i-2] ^ prbs_bits[i-12] ^ prbs_bits[i-13];
    prbs_built = 1;
  endfunction

  function automatic int symbol_sign(int q);
    int index;
    if (!prbs_built)
      build_prbs();
    index = (2 * q) % PRBS_PERIOD;
    return prbs_bits[index] ? 1 : -1;
  endfunction

  function automatic int modulo(int value, int base);
    int result;
    result = value % base;
    if (result < 0)
      result += base;
    return result;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int sign_of(longint value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int limit(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int maximum(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int minimum(int a, int b);
    return a < b ? a : b;
  endfunction

  // report fields
  function automatic int report_lane(logic [63:0] report);
    return int'(report[2:0]);
  endfunction

  function automatic int report_phase(logic [63:0] report);
    return int'(report[4:3]);
  endfunction

  function automatic int report_position(logic [63:0] report);
    return report[17:5] == 13'h1fff ? 0 : int'(report[17:5]);
  endfunction

  function automatic int report_bin(logic [63:0] report);
    return int'({~report[25], report[24:18]});
  endfunction

  function automatic logic [63:0] make_report(int lane, int phase, int position, int error, bit negative,
                                              logic [36:0] ignored);
    logic [63:0] report;
    logic [7:0] error_byte;
    error_byte = error[7:0];
    report = {ignored, negative, error_byte, position[12:0], phase[1:0], lane[2:0]};
    return report;
  endfunction

  function automatic int symbol_level(int q);
    int index;
    if (!prbs_built)
      build_prbs();
    index = (2 * q) % PRBS_PERIOD;
    case ({prbs_bits[index], prbs_bits[(index + 1) % PRBS_PERIOD]})
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic void equalize(input int replica [SAMPLES], input int taps [TAPS], output longint y [SAMPLES]);
    int index;
    for (int n = 0; n < SAMPLES; n++) begin
      y[n] = 0;
      for (int k = -3; k <= 4; k++) begin
        index = n - 4 * k;
        if (index >= 0 && index < SAMPLES)
          y[n] += longint'(taps[k+3]) * longint'(replica[index]);
      end
    end
  endfunction

  // far-end slicer error of a symbol position: the ISI of every UI but the cursor's
  function automatic longint predicted_error(input longint y [SAMPLES], input int phase, input int position,
                                             input int cursor_ui);
    longint total;
    total = 0;
    for (int u = 0; u < 128; u++)
      if (u != cursor_ui)
        total += y[4*u+phase] * symbol_level(modulo(position + cursor_ui - u, PRBS_PERIOD));
    return total;
  endfunction

  function automatic int error_byte(longint error);
    longint scaled;
    scaled = error >>> 10;
    if (scaled > 127)
      return 127;
    if (scaled < -128)
      return -128;
    return int'(scaled);
  endfunction

  function automatic int report_error(logic [63:0] report);
    return int'($signed(report[25:18]));
  endfunction

  // A report refines its phase but the cursor by the sign of its error less the predicted one, unless the two are
  // within the dead band.
  function automatic int refine(inout int replica [SAMPLES], input logic [63:0] report, input longint y [SAMPLES],
                                input int cursor_ui, input int replica_step, input int dead_band);
    int phase;
    int position;
    int difference;
    int direction;
    int index;
    phase = report_phase(report);
    position = report_position(report);
    difference = report_error(report) - error_byte(predicted_error(y, phase, position, cursor_ui));
    direction = difference > dead_band ? 1 : difference < -dead_band ? -1 : 0;
    if (direction != 0)
      for (int u = 0; u < 128; u++) begin
        if (u == cursor_ui)
          continue;
        index = 4 * u + phase;
        replica[index] = saturate16(longint'(replica[index]) +
                                    replica_step * direction * symbol_sign(modulo(position + cursor_ui - u, PRBS_PERIOD)));
      end
    return direction;
  endfunction

  function automatic evaluation_t evaluate(input int replica [SAMPLES], input int taps [TAPS], input int cursor_ui,
                                           input int phase, input settings_t settings);
    evaluation_t result;
    longint y [SAMPLES];
    longint best;
    longint bound;

    equalize(replica, taps, y);

    // cursor, isi, residuals
    for (int p = 0; p < 4; p++) begin
      result.cursor[p] = y[4*cursor_ui+p];
      result.isi[p] = 0;
      for (int u = 0; u < 128; u++)
        if (u != cursor_ui)
          result.isi[p] += y[4*u+p] < 0 ? -y[4*u+p] : y[4*u+p];
    end
    for (int k = -3; k <= 4; k++)
      result.residual[k+3] = y[4*(cursor_ui+k)+phase];
    result.residual[MAIN] = result.cursor[phase] - 256 * longint'(settings.cursor_target);

    // convergence test
    bound = 256 * longint'(settings.converge_threshold);
    result.under_threshold = 1;
    for (int i = 0; i < TAPS; i++)
      if (i != MAIN && (result.residual[i] < 0 ? -result.residual[i] : result.residual[i]) >= bound)
        result.under_threshold = 0;

    // eye
    result.width = 0;
    result.best_phase = 0;
    for (int p = 0; p < 4; p++) begin
      result.height[p] = result.cursor[p] - 3 * result.isi[p];
      if (result.height[p] > 0)
        result.width++;
    end
    best = result.height[0];
    for (int p = 1; p < 4; p++)
      if (result.height[p] > best) begin
        best = result.height[p];
        result.best_phase = p;
      end
    result.eye_height = saturate16(best >>> 12);
    return result;
  endfunction

  function automatic update_t step_and_clamp(input int taps [TAPS], input longint residual [TAPS],
                                             input settings_t settings);
    update_t result;
    int stepped [TAPS];
    int full;
    int floor_value;
    int stepped_sum;
    int old_sum;
    int bound;
    int bounded_sum;

    full = maximum(settings.full_scale, settings.main_floor);
    floor_value = settings.main_floor;

    // step 1
    for (int i = 0; i < TAPS; i++)
      stepped[i] = limit(taps[i] - settings.tap_step * sign_of(residual[i]), -512, 511);
    if (stepped[MAIN] < floor_value)
      stepped[MAIN] = floor_value;
    stepped_sum = 0;
    for (int i = 0; i < TAPS; i++)
      if (i != MAIN)
        stepped_sum += magnitude(stepped[i]);

    // steps 2 to 5
    if (stepped[MAIN] + stepped_sum <= full) begin
      result.taps = stepped;
      result.rule = 2;
    end else if (stepped_sum <= full - floor_value) begin
      result.taps = stepped;
      result.taps[MAIN] = full - stepped_sum;
      result.rule = 3;
    end else begin
      old_sum = 0;
      for (int i = 0; i < TAPS; i++)
        if (i != MAIN)
          old_sum += magnitude(taps[i]);
      if (old_sum <= full - floor_value) begin
        result.taps = taps;
        result.taps[MAIN] = minimum(stepped[MAIN], full - old_sum);
        result.rule = 4;
      end else begin
        bound = (full - floor_value) / 8;
        bounded_sum = 0;
        for (int i = 0; i < TAPS; i++)
          if (i != MAIN) begin
            result.taps[i] = limit(taps[i], -bound, bound);
            bounded_sum += magnitude(result.taps[i]);
          end
        result.taps[MAIN] = minimum(stepped[MAIN], full - bounded_sum);
        result.rule = 5;
      end
    end
    return result;
  endfunction

  typedef struct {
    int taps [TAPS];
    int phase;
    int count;
    bit converged;
    int evaluations;
    int rule;
    evaluation_t result;
  } lane_state_t;

  function automatic lane_state_t reset_lane_state();
    lane_state_t state;
    for (int i = 0; i < TAPS; i++)
      state.taps[i] = 0;
    state.phase = 0;
    state.count = 0;
    state.converged = 0;
    state.evaluations = 0;
    state.rule = 0;
    state.result = '{default: 0};
    return state;
  endfunction

  // one evaluation and its update; strobed tells whether the taps are loaded
  function automatic void step_lane(inout lane_state_t state, input int replica [SAMPLES], input int cursor_ui,
                                    input settings_t settings, output bit strobed);
    update_t update;
    state.result = evaluate(replica, state.taps, cursor_ui, state.phase, settings);
    state.count = state.result.under_threshold ? minimum(state.count + 1, 15) : 0;
    state.converged = state.count >= maximum(settings.converge_needed, 1);
    state.evaluations++;
    state.phase = state.result.best_phase;
    strobed = !state.converged;
    state.rule = 0;
    if (strobed) begin
      update = step_and_clamp(state.taps, state.result.residual, settings);
      state.taps = update.taps;
      state.rule = update.rule;
    end
  endfunction

  function automatic bit same_taps(int a [TAPS], int b [TAPS]);
    for (int i = 0; i < TAPS; i++)
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  function automatic string taps_text(int taps [TAPS]);
    string text;
    text = "";
    for (int i = 0; i < TAPS; i++) begin
      if (i > 0)
        text = {text, " "};
      text = {text, $sformatf("%0d", taps[i])};
    end
    return {"[", text, "]"};
  endfunction

endpackage
