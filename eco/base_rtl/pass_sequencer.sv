module pass_sequencer
  import hulun_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [1:0]    request,
  input  tuner_config_t config0,
  input  tuner_config_t config1,
  input  logic          config_valid,
  input  logic [1:0]    restore_pulse,

  input  logic          status_valid,
  input  logic          status_tuner,
  input  logic          converged_rise,
  input  logic          fade_rise,

  output logic          accept,
  output logic [1:0]    pop,
  output logic          pass_tuner,
  output tuner_config_t pass_config0,
  output tuner_config_t pass_config1,
  output logic [1:0]    saved_valid,
  output logic [7:0]    restores0,
  output logic [7:0]    restores1,

  output logic          cmd_mac,
  output logic          cmd_ce,
  output logic          cmd_tuner,
  output logic          cmd_first,
  output logic          cmd_last,
  output logic          cmd_emit,
  output logic          cmd_update,
  output logic [1:0]    cmd_handoff,
  output logic          cmd_coef_read,
  output logic [7:0]    cmd_coef_addr,
  output logic          cmd_copy_write,
  output logic [7:0]    cmd_copy_addr,
  output logic          cmd_hist_read1,
  output logic          cmd_comp,
  output logic [7:0]    cmd_hist_addr1,
  output logic          cmd_hist_read0,
  output logic          cmd_hist_write0,
  output logic [1:0]    cmd_hist_source,
  output logic [7:0]    cmd_hist_addr0,
  output logic          cmd_init,
  output logic [7:0]    cmd_init_addr
);

  localparam int P = 2;
  localparam int LMS_HOLD = 16 * LANES + 32;
  localparam int COMP_INDEX = 16 * LANES + 50;
  localparam int COMP_LANE = (COMP_INDEX / 32 < LANES) ? COMP_INDEX / 32 : LANES - 1;
  localparam logic [5:0] COMP_OFFSET = 6'(COMP_INDEX - 32 * COMP_LANE + 1);

  // pass cycles
  localparam logic [6:0] CE_FIRST = 7'd32;
  localparam logic [6:0] MAC_END = 7'd48;
  localparam logic [6:0] COMP_CYCLE = 7'd48;
  localparam logic [6:0] COPY_READ_FIRST = 7'd50;
  localparam logic [6:0] COPY_WRITE_FIRST = 7'd53;
  localparam logic [6:0] STORE_X0 = 7'd62;
  localparam logic [6:0] STORE_X1 = 7'd63;
  localparam logic [6:0] STORE_R = 7'd64;
  localparam logic [6:0] PASS_END = 7'd66;
  localparam logic [3:0] COPY_WORDS = 4'd12;

  localparam logic [1:0] HANDOFF_NONE = 2'd0;
  localparam logic [1:0] HANDOFF_X1 = 2'd1;
  localparam logic [1:0] HANDOFF_X0 = 2'd2;
  localparam logic [1:0] HANDOFF_R = 2'd3;
  localparam logic [1:0] SOURCE_X0 = 2'd0;
  localparam logic [1:0] SOURCE_X1 = 2'd1;
  localparam logic [1:0] SOURCE_R = 2'd2;

  // init sequence
  logic       init_busy;
  logic       init_done;
  logic [7:0] init_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_done <= 1'b0;
      init_addr <= '0;
    end else if (init_busy) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'hff) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign accept = init_done && config_valid;

  // pending requests per tuner; while both wait, the tuner that did not run the
  // last pass goes next, so a tuner whose samples come too fast cannot delay the other
  logic [1:0] pending [2];
  logic       last_tuner;
  logic       start;
  logic       start_tuner;
  logic       any_pending;

  assign any_pending = pending[0] != 2'd0 || pending[1] != 2'd0;
  assign start_tuner = (pending[0] != 2'd0 && pending[1] != 2'd0) ? !last_tuner : pending[0] == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending[0] <= '0;
      pending[1] <= '0;
      last_tuner <= 1'b1;
    end else begin
      if (start)
        last_tuner <= start_tuner;
      for (int t = 0; t < 2; t++)
        pending[t] <= pending[t] + 2'(request[t]) - 2'(start && start_tuner == 1'(t));
    end
  end

  // pass timing
  logic       pass_busy;
  logic [6:0] pass_cycle;
  logic       pass_end;

  assign pass_end = pass_busy && pass_cycle == PASS_END;
  assign start = init_done && any_pending && (!pass_busy || pass_end);

  // tuner state
  logic [4:0]          pass_count [2];
  logic [1:0]          early [2];
  logic                copy_active [2];
  logic                copy_restore [2];
  logic [1:0]          copy_step [2];
  logic [7:0]          hold_left [2];
  logic                ring_pending [2];
  logic                save_trigger [2];
  logic                restore_trigger [2];
  logic                saved [2];
  logic [7:0]          restores [2];
  tuner_config_t       latched [2];

  // decisions for the starting pass
  tuner_config_t start_config;
  logic          continuing;
  logic          tail;
  logic          start_restore;
  logic          start_save;
  logic          start_ring;
  logic          start_copy;
  logic          start_freeze;
  logic          start_hold;

  assign start_config = start_tuner ? config1 : config0;
  assign continuing = copy_active[start_tuner] && copy_step[start_tuner] != 2'd3;
  assign tail = copy_active[start_tuner] && copy_step[start_tuner] == 2'd3;
  assign start_restore = !continuing && restore_trigger[start_tuner];
  assign start_save = !continuing && !restore_trigger[start_tuner] && save_trigger[start_tuner];
  assign start_ring = !continuing && !restore_trigger[start_tuner] && !save_trigger[start_tuner] && ring_pending[start_tuner];
  assign start_copy = start_restore || start_save || start_ring;
  assign start_freeze = continuing || tail || start_copy;
  assign start_hold = start_restore || start_ring || hold_left[start_tuner] != 8'd0;

  // the running pass
  logic       tuner;
  logic       eq_update;
  logic       ce_update;
  logic       ce_work;
  logic       copy;
  logic       restore;
  logic [1:0] step;
  logic [5:0] base_x;
  logic [4:0] base_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_cycle <= '0;
      tuner <= 1'b0;
      eq_update <= 1'b0;
      ce_update <= 1'b0;
      ce_work <= 1'b0;
      copy <= 1'b0;
      restore <= 1'b0;
      step <= '0;
      base_x <= '0;
      base_r <= '0;
    end else if (start) begin
      pass_busy <= 1'b1;
      pass_cycle <= '0;
      tuner <= start_tuner;
      eq_update <= !start_config.eq_freeze && !start_freeze;
      ce_update <= early[start_tuner] == 2'(P) && !start_config.ce_freeze && !start_freeze && !start_hold;
      ce_work <= early[start_tuner] == 2'(P);
      copy <= continuing || start_copy;
      restore <= continuing ? copy_restore[start_tuner] : !start_save;
      step <= continuing ? copy_step[start_tuner] + 2'd1 : 2'd0;
      base_x <= {5'd0 - pass_count[start_tuner], 1'b0};
      base_r <= 5'd0 - pass_count[start_tuner];
    end else if (pass_end) begin
      pass_busy <= 1'b0;
    end else if (pass_busy) begin
      pass_cycle <= pass_cycle + 7'd1;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_tuner
    logic starting;
    logic ending;
    logic status_here;

    assign starting = start && start_tuner == 1'(t);
    assign ending = pass_end && tuner == 1'(t);
    assign status_here = status_valid && status_tuner == 1'(t) && !copy_active[t];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_count[t] <= '0;
        early[t] <= '0;
        copy_active[t] <= 1'b0;
        copy_restore[t] <= 1'b0;
        copy_step[t] <= '0;
        hold_left[t] <= '0;
        ring_pending[t] <= 1'b0;
        save_trigger[t] <= 1'b0;
        restore_trigger[t] <= 1'b0;
        saved[t] <= 1'b0;
        restores[t] <= '0;
        latched[t] <= CONFIG_RESET;
      end else begin
        if (starting) begin
          pass_count[t] <= pass_count[t] + 5'd1;
          if (early[t] != 2'(P))
            early[t] <= early[t] + 2'd1;
          latched[t] <= start_config;
          save_trigger[t] <= 1'b0;
          restore_trigger[t] <= 1'b0;
          if (continuing) begin
            copy_step[t] <= copy_step[t] + 2'd1;
          end else if (start_copy) begin
            copy_active[t] <= 1'b1;
            copy_restore[t] <= !start_save;
            copy_step[t] <= '0;
          end else begin
            copy_active[t] <= 1'b0;
          end
          if (start_restore || start_ring)
            hold_left[t] <= 8'(LMS_HOLD - 1);
          else if (hold_left[t] != 8'd0)
            hold_left[t] <= hold_left[t] - 8'd1;
        end

        // a trigger during a copy is dropped
        if (status_here) begin
          restore_trigger[t] <= fade_rise && saved[t];
          save_trigger[t] <= !(fade_rise && saved[t]) && converged_rise;
        end

        if (starting && start_ring)
          ring_pending[t] <= 1'b0;
        if (restore_pulse[t])
          ring_pending[t] <= 1'b1;

        if (ending && copy && step == 2'd3) begin
          if (restore)
            restores[t] <= restores[t] + 8'd1;
          else
            saved[t] <= 1'b1;
        end
      end
    end
  end

  assign pass_tuner = tuner;
  assign pass_config0 = latched[0];
  assign pass_config1 = latched[1];
  assign saved_valid = {saved[1], saved[0]};
  assign restores0 = restores[0];
  assign restores1 = restores[1];

  // commands of the current cycle
  logic       eq_phase;
  logic       ce_phase;
  logic [4:0] tap;
  logic [3:0] copy_read_index;
  logic [3:0] copy_write_index;
  logic       copy_reading;
  logic       copy_writing;
  logic [5:0] copy_read_word;
  logic [5:0] copy_write_word;
  logic [7:0] tuner_base;
  logic [7:0] coef_base;

  assign eq_phase = pass_busy && pass_cycle < CE_FIRST;
  assign ce_phase = pass_busy && pass_cycle >= CE_FIRST && pass_cycle < MAC_END;
  assign tap = pass_cycle[4:0];
  assign copy_read_index = 4'(pass_cycle - COPY_READ_FIRST);
  assign copy_write_index = 4'(pass_cycle - COPY_WRITE_FIRST);
  assign copy_reading = pass_busy && copy && pass_cycle >= COPY_READ_FIRST && pass_cycle < COPY_READ_FIRST + 7'(COPY_WORDS);
  assign copy_writing = pass_busy && copy && pass_cycle >= COPY_WRITE_FIRST && pass_cycle < COPY_WRITE_FIRST + 7'(COPY_WORDS);
  assign copy_read_word = 6'(step) * 6'(COPY_WORDS) + 6'(copy_read_index);
  assign copy_write_word = 6'(step) * 6'(COPY_WORDS) + 6'(copy_write_index);
  assign tuner_base = tuner ? 8'd96 : 8'd0;
  assign coef_base = tuner ? 8'd48 : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_mac <= 1'b0;
      cmd_coef_read <= 1'b0;
      cmd_copy_write <= 1'b0;
      cmd_hist_read1 <= 1'b0;
      cmd_comp <= 1'b0;
      cmd_hist_read0 <= 1'b0;
      cmd_hist_write0 <= 1'b0;
      cmd_init <= 1'b0;
      pop <= '0;
    end else begin
      cmd_mac <= eq_phase || ce_phase;
      cmd_coef_read <= eq_phase || ce_phase || copy_reading;
      cmd_copy_write <= copy_writing;
      cmd_hist_read1 <= eq_phase || ce_phase || (pass_busy && pass_cycle == COMP_CYCLE && ce_work);
      cmd_comp <= pass_busy && pass_cycle == COMP_CYCLE && ce_work;
      cmd_hist_read0 <= eq_phase || ce_phase;
      cmd_hist_write0 <= pass_busy && (pass_cycle == STORE_X0 || pass_cycle == STORE_X1 || pass_cycle == STORE_R);
      cmd_init <= init_busy;
      pop[0] <= pass_end && !tuner;
      pop[1] <= pass_end && tuner;
    end
  end

  always_ff @(posedge clk) begin
    cmd_ce <= ce_phase;
    cmd_tuner <= tuner;
    cmd_first <= tap == 5'd0;
    cmd_last <= eq_phase ? tap == 5'd31 : tap == 5'd15;
    cmd_emit <= eq_phase || ce_work;
    cmd_update <= eq_phase ? eq_update : ce_update;
    cmd_init_addr <= init_addr;

    if (eq_phase && tap == 5'd30)
      cmd_handoff <= HANDOFF_X1;
    else if (eq_phase && tap == 5'd31)
      cmd_handoff <= HANDOFF_X0;
    else if (ce_phase && tap[3:0] == 4'd15)
      cmd_handoff <= HANDOFF_R;
    else
      cmd_handoff <= HANDOFF_NONE;

    if (copy_reading)
      cmd_coef_addr <= (restore ? 8'd128 : 8'd0) + coef_base + 8'(copy_read_word);
    else if (eq_phase)
      cmd_coef_addr <= coef_base + 8'(tap);
    else
      cmd_coef_addr <= coef_base + 8'd32 + 8'(tap[3:0]);
    cmd_copy_addr <= (restore ? 8'd0 : 8'd128) + coef_base + 8'(copy_write_word);

    if (eq_phase) begin
      cmd_hist_addr1 <= tuner_base + 8'(6'(base_x + 6'd1 + 6'(tap)));
      cmd_hist_addr0 <= tuner_base + 8'(6'(base_x + 6'd3 + 6'(tap)));
    end else if (ce_phase) begin
      cmd_hist_addr1 <= tuner_base + 8'd64 + 8'(5'(base_r + 5'd1 + 5'(tap[3:0])));
      cmd_hist_addr0 <= tuner_base + 8'd64 + 8'(5'(base_r + 5'd2 + 5'(tap[3:0])));
    end else if (pass_cycle == STORE_X0) begin
      cmd_hist_addr1 <= tuner_base + 8'(6'(base_x + COMP_OFFSET));
      cmd_hist_addr0 <= tuner_base + 8'(base_x);
    end else if (pass_cycle == STORE_X1) begin
      cmd_hist_addr1 <= tuner_base + 8'(6'(base_x + COMP_OFFSET));
      cmd_hist_addr0 <= tuner_base + 8'(6'(base_x - 6'd1));
    end else begin
      cmd_hist_addr1 <= tuner_base + 8'(6'(base_x + COMP_OFFSET));
      cmd_hist_addr0 <= tuner_base + 8'd64 + 8'(base_r);
    end

    if (pass_cycle == STORE_X0)
      cmd_hist_source <= SOURCE_X0;
    else if (pass_cycle == STORE_X1)
      cmd_hist_source <= SOURCE_X1;
    else
      cmd_hist_source <= SOURCE_R;
  end

endmodule
