`ifdef SYNC_RESOLUTION_MODEL
// resolution model, simulation only
/* verilator lint_off DECLFILENAME */
package sync_resolution_pkg;

  typedef enum int {
    MODEL_OFF,
    MODEL_RANDOM,
    MODEL_LOCKED
  } model_t;

  model_t      mode;
  string       patterns;
  real         window_ns;
  int unsigned seed;
  int          generation;
  bit          seeded;
  bit          configured;
  bit          valid;
  longint      changes;
  longint      late_takes;

  function automatic void load_seed();
    if (seeded) return;
    seeded = 1;
    generation = 0;
    changes = 0;
    late_takes = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  endfunction

  // With a window above zero only a change less than that many ns ahead of the edge may resolve late.
  function automatic void configure(input string model, input string late, input real window = 0.0);
    load_seed();
    configured = 1;
    valid = 1;
    case (model)
      "off": mode = MODEL_OFF;
      "random": mode = MODEL_RANDOM;
      "locked": mode = MODEL_LOCKED;
      default: begin
        mode = MODEL_OFF;
        valid = 0;
      end
    endcase
    patterns = late;
    window_ns = window;
    if (mode == MODEL_LOCKED && late == "") valid = 0;
    generation++;
  endfunction

  // a configuration made before this stands
  function automatic void load_plusargs();
    string model;
    string late;
    real window;
    load_seed();
    if (configured) return;
    if (!$value$plusargs("sync_model=%s", model)) model = "off";
    if (!$value$plusargs("sync_late=%s", late)) late = model == "random" ? "*" : "";
    if (!$value$plusargs("sync_window_ns=%f", window)) window = 0.0;
    configure(model, late, window);
  endfunction

  // wildcards * and ?
  function automatic bit glob_match(input string pattern, input string name);
    int p = 0;
    int n = 0;
    int star = -1;
    int resume = 0;
    while (n < name.len()) begin
      if (p < pattern.len() && (pattern[p] == 8'h3F || pattern[p] == name[n])) begin
        p++;
        n++;
      end else if (p < pattern.len() && pattern[p] == 8'h2A) begin
        star = p;
        resume = n;
        p++;
      end else if (star >= 0) begin
        p = star + 1;
        resume++;
        n = resume;
      end else begin
        return 0;
      end
    end
    while (p < pattern.len() && pattern[p] == 8'h2A) p++;
    return p == pattern.len();
  endfunction

  // Patterns are separated by commas, and each matches %m or any part of it that starts after a dot.
  function automatic bit selected(input string name);
    int first = 0;
    string pattern;
    for (int i = 0; i <= patterns.len(); i++) begin
      if (i == patterns.len() || patterns[i] == 8'h2C) begin
        pattern = patterns.substr(first, i - 1);
        first = i + 1;
        if (pattern.len() == 0) continue;
        if (glob_match(pattern, name)) return 1;
        for (int j = 0; j < name.len(); j++)
          if (name[j] == 8'h2E && glob_match(pattern, name.substr(j + 1, name.len() - 1))) return 1;
      end
    end
    return 0;
  endfunction

  // seed of each instance
  function automatic int unsigned name_seed(input string name);
    int unsigned hash = 32'h811C9DC5 ^ seed;
    for (int i = 0; i < name.len(); i++) hash = (hash ^ 32'(name[i])) * 32'h01000193;
    return hash;
  endfunction

endpackage
/* verilator lint_on DECLFILENAME */

// The forced first stage is flopped in both the design's process and the model's.
/* verilator lint_off SYNCASYNCNET */
`endif

module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      q <= 1'b0;
    end else begin
      first <= d;
      q <= first;
    end
  end

`ifdef SYNC_RESOLUTION_MODEL
  // A late take holds the first stage over the edge that would take a change of d and releases it at the
  // next edge, whose own update then takes d. A late take is never followed by another.
  string       model_name;
  int          model_generation;
  bit          model_selected;
  int unsigned model_state;
  logic        model_previous_d;
  logic        model_held_value;
  bit          model_holding;
  realtime     model_change_time;

  initial begin
    sync_resolution_pkg::load_plusargs();
    model_name = $sformatf("%m");
    model_generation = -1;
    model_selected = 0;
    model_state = sync_resolution_pkg::name_seed(model_name);
    model_previous_d = 1'b0;
    model_held_value = 1'b0;
    model_holding = 0;
    model_change_time = 0.0;
  end

  // time of the last change
  always @(d) model_change_time = $realtime;

  /* verilator lint_off BLKSEQ */
  always @(negedge rst_n) begin
    if (model_holding) begin
      release first;
      model_holding = 0;
    end
  end

  always @(posedge clk) begin
    if (model_holding) begin
      release first;
      model_holding = 0;
    end else if (rst_n && d !== model_previous_d && d !== first) begin
      if (model_generation != sync_resolution_pkg::generation) begin
        model_generation = sync_resolution_pkg::generation;
        model_selected = sync_resolution_pkg::selected(model_name);
      end
      if (model_selected && sync_resolution_pkg::mode != sync_resolution_pkg::MODEL_OFF
          && (sync_resolution_pkg::window_ns <= 0.0
              || $realtime - model_change_time < sync_resolution_pkg::window_ns)) begin
        sync_resolution_pkg::changes++;
        model_state = $urandom(model_state);
        if (sync_resolution_pkg::mode == sync_resolution_pkg::MODEL_LOCKED || model_state[16]) begin
          model_held_value = first;
          force first = model_held_value;
          model_holding = 1;
          sync_resolution_pkg::late_takes++;
        end
      end
    end
    model_previous_d = d;
  end
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on BLKSEQ */
`endif

endmodule
