package hulun_pkg;

  typedef struct packed {
    logic [3:0]  eq_shift;
    logic [3:0]  ce_shift;
    logic        eq_freeze;
    logic        ce_freeze;
    logic [15:0] modulus;
    logic [15:0] conv_threshold;
    logic [15:0] fade_threshold;
  } tuner_config_t;

  typedef struct packed {
    logic        converged;
    logic        fade;
    logic        saved_valid;
    logic [7:0]  restores;
    logic [7:0]  overruns;
  } tuner_status_t;

  localparam logic [3:0]  EQ_SHIFT_RESET = 4'd8;
  localparam logic [3:0]  CE_SHIFT_RESET = 4'd8;
  localparam logic [15:0] MODULUS_RESET = 16'h2000;
  localparam logic [15:0] CONV_THRESHOLD_RESET = 16'h0600;
  localparam logic [15:0] FADE_THRESHOLD_RESET = 16'h0800;

  localparam tuner_config_t CONFIG_RESET = '{
    eq_shift: EQ_SHIFT_RESET,
    ce_shift: CE_SHIFT_RESET,
    eq_freeze: 1'b0,
    ce_freeze: 1'b0,
    modulus: MODULUS_RESET,
    conv_threshold: CONV_THRESHOLD_RESET,
    fade_threshold: FADE_THRESHOLD_RESET
  };

endpackage
