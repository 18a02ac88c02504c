module ring_node
  import hulun_pkg::*;
(
  input  logic          clk_ring,
  input  logic          rst_ring_n,
  input  logic          rst_dsp_in_ring_n,
  input  logic          clk_dsp,
  input  logic          rst_dsp_n,
  input  logic          rst_ring_in_dsp_n,
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,
  input  tuner_status_t status0,
  input  tuner_status_t status1,
  output tuner_config_t config0,
  output tuner_config_t config1,
  output logic          config_valid,
  output logic [1:0]    restore_pulse
);

  localparam logic [5:0] NODE = 6'd5;
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [3:0] OFFSET_CONTROL = 4'd0;
  localparam logic [3:0] OFFSET_MODULUS = 4'd1;
  localparam logic [3:0] OFFSET_CONV_THRESHOLD = 4'd2;
  localparam logic [3:0] OFFSET_FADE_THRESHOLD = 4'd3;
  localparam logic [3:0] OFFSET_STATUS = 4'd4;
  localparam logic [3:0] OFFSET_OVERRUNS = 4'd5;
  localparam int RESTORE_BIT = 10;

  // flit input register
  logic        in_valid_q;
  logic [31:0] in_data_q;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    in_data_q <= ring_in_data;
  end

  // flit decode
  logic [1:0]  in_kind;
  logic [5:0]  in_node;
  logic [7:0]  in_address;
  logic [15:0] in_value;
  logic        is_request;
  logic        is_write;
  logic        tuner_mapped;
  logic        in_tuner;
  logic [3:0]  in_offset;
  logic        rw_hit;

  assign in_kind = in_data_q[31:30];
  assign in_node = in_data_q[29:24];
  assign in_address = in_data_q[23:16];
  assign in_value = in_data_q[15:0];
  assign is_request = in_valid_q && !in_kind[1] && in_node == NODE;
  assign is_write = is_request && in_kind == KIND_WRITE;
  assign tuner_mapped = in_address[7:5] == 3'd0;
  assign in_tuner = in_address[4];
  assign in_offset = in_address[3:0];
  assign rw_hit = tuner_mapped && in_offset[3:2] == 2'd0;

  logic [1:0] write_control;
  logic [1:0] write_modulus;
  logic [1:0] write_conv_threshold;
  logic [1:0] write_fade_threshold;
  logic [1:0] restore_write;
  logic       register_write;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      write_control[t] = is_write && tuner_mapped && in_tuner == t[0] && in_offset == OFFSET_CONTROL;
      write_modulus[t] = is_write && tuner_mapped && in_tuner == t[0] && in_offset == OFFSET_MODULUS;
      write_conv_threshold[t] = is_write && tuner_mapped && in_tuner == t[0] && in_offset == OFFSET_CONV_THRESHOLD;
      write_fade_threshold[t] = is_write && tuner_mapped && in_tuner == t[0] && in_offset == OFFSET_FADE_THRESHOLD;
      restore_write[t] = write_control[t] && in_value[RESTORE_BIT];
    end
  end

  assign register_write = is_write && rw_hit;

  // configuration registers
  tuner_config_t [1:0] register_config;
  logic [1:0]          restore_request;
  logic [1:0]          restore_next;
  logic [1:0]          restore_rewritten;
  logic [1:0]          restore_clear;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      register_config <= {CONFIG_RESET, CONFIG_RESET};
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (write_control[t]) begin
          register_config[t].eq_shift <= in_value[3:0];
          register_config[t].ce_shift <= in_value[7:4];
          register_config[t].eq_freeze <= in_value[8];
          register_config[t].ce_freeze <= in_value[9];
        end
        if (write_modulus[t]) begin
          register_config[t].modulus <= in_value;
        end
        if (write_conv_threshold[t]) begin
          register_config[t].conv_threshold <= in_value;
        end
        if (write_fade_threshold[t]) begin
          register_config[t].fade_threshold <= in_value;
        end
      end
    end
  end

  // configuration handshake, ring side
  logic                dirty;
  logic                request_toggle;
  logic                acknowledge_sync;
  logic                acknowledge_seen;
  logic                handshake_idle;
  logic                load;
  logic                acknowledge_event;
  tuner_config_t [1:0] transfer_config;
  logic [1:0]          transfer_restore;
  logic                request_sync;
  logic                request_seen;
  logic                land;

  assign handshake_idle = request_toggle == acknowledge_seen && acknowledge_seen == acknowledge_sync;
  assign load = dirty && handshake_idle && rst_dsp_in_ring_n;

  // a dsp reset clears the acknowledge toggle, which can look like an acknowledge;
  // its synchronized copy arrives no later, so it masks the event
  assign acknowledge_event = acknowledge_sync != acknowledge_seen && acknowledge_sync == request_toggle && rst_dsp_in_ring_n;

  // a request stays raised until the copy that carried it is acknowledged,
  // and survives that copy when it was written again after the load
  assign restore_clear = acknowledge_event ? transfer_restore & ~restore_rewritten : 2'b00;
  assign restore_next = (restore_request & ~restore_clear) | restore_write;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      restore_request <= 2'b00;
      restore_rewritten <= 2'b00;
    end else begin
      restore_request <= restore_next;
      if (load) begin
        restore_rewritten <= restore_write;
      end else begin
        restore_rewritten <= restore_rewritten | restore_write;
      end
    end
  end

  // set at the end of either reset, so a whole-set copy follows every reset
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      dirty <= 1'b1;
    end else if (!rst_dsp_in_ring_n) begin
      dirty <= 1'b1;
    end else begin
      dirty <= register_write || (dirty && !load);
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else if (!rst_dsp_in_ring_n) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      if (load) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (load) begin
      transfer_config <= register_config;
      transfer_restore <= restore_request;
    end
  end

  sync_cell u_sync_acknowledge (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (request_seen),
    .q     (acknowledge_sync)
  );

  // configuration handshake, dsp side
  sync_cell u_sync_request (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign land = request_sync != request_seen && rst_ring_in_dsp_n;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      request_seen <= 1'b0;
    end else if (!rst_ring_in_dsp_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      config0 <= CONFIG_RESET;
      config1 <= CONFIG_RESET;
      config_valid <= 1'b0;
      restore_pulse <= 2'b00;
    end else begin
      if (land) begin
        config0 <= transfer_config[0];
        config1 <= transfer_config[1];
        config_valid <= 1'b1;
      end
      restore_pulse <= land ? transfer_restore : 2'b00;
    end
  end

  // status snapshot, dsp side
  tuner_status_t [1:0] snapshot_status;
  logic                snapshot_toggle;
  logic                snapshot_acknowledge_sync;
  logic                snapshot_load;
  tuner_status_t [1:0] ring_status;
  logic                snapshot_sync;
  logic                snapshot_seen;
  logic                snapshot_land;
  logic                status_valid;

  assign snapshot_load = snapshot_toggle == snapshot_acknowledge_sync && rst_ring_in_dsp_n;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      snapshot_toggle <= 1'b0;
    end else if (!rst_ring_in_dsp_n) begin
      snapshot_toggle <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (snapshot_load) begin
      snapshot_status <= {status1, status0};
    end
  end

  sync_cell u_sync_snapshot_acknowledge (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (snapshot_seen),
    .q     (snapshot_acknowledge_sync)
  );

  // status snapshot, ring side
  sync_cell u_sync_snapshot (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (snapshot_toggle),
    .q     (snapshot_sync)
  );

  assign snapshot_land = snapshot_sync != snapshot_seen && rst_dsp_in_ring_n;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      snapshot_seen <= 1'b0;
      status_valid <= 1'b0;
    end else if (!rst_dsp_in_ring_n) begin
      snapshot_seen <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      snapshot_seen <= snapshot_sync;
      if (snapshot_land) begin
        status_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (snapshot_land) begin
      ring_status <= snapshot_status;
    end
  end

  // response data
  tuner_config_t selected_config;
  tuner_status_t selected_status;
  logic [15:0]   read_value;
  logic [15:0]   write_value;
  logic [15:0]   response_value;

  assign selected_config = register_config[in_tuner];
  assign selected_status = status_valid && rst_dsp_in_ring_n ? ring_status[in_tuner] : '0;

  always_comb begin
    read_value = 16'd0;
    if (tuner_mapped) begin
      case (in_offset)
        OFFSET_CONTROL: read_value = {5'd0, restore_request[in_tuner], selected_config.ce_freeze, selected_config.eq_freeze, selected_config.ce_shift, selected_config.eq_shift};
        OFFSET_MODULUS: read_value = selected_config.modulus;
        OFFSET_CONV_THRESHOLD: read_value = selected_config.conv_threshold;
        OFFSET_FADE_THRESHOLD: read_value = selected_config.fade_threshold;
        OFFSET_STATUS: read_value = {selected_status.restores, 5'd0, selected_status.saved_valid, selected_status.fade, selected_status.converged};
        OFFSET_OVERRUNS: read_value = {8'd0, selected_status.overruns};
        default: read_value = 16'd0;
      endcase
    end
  end

  // a write answers with the value now held, so the restore bit shows the merged request
  always_comb begin
    write_value = 16'd0;
    if (rw_hit) begin
      if (in_offset == OFFSET_CONTROL) begin
        write_value = {5'd0, restore_next[in_tuner], in_value[9:0]};
      end else begin
        write_value = in_value;
      end
    end
  end

  assign response_value = is_write ? write_value : read_value;

  // flit output register
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid_q;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (is_request) begin
      ring_out_data <= {1'b1, in_kind[0], in_node, in_address, response_value};
    end else if (in_valid_q) begin
      ring_out_data <= in_data_q;
    end
  end

  // the crossings are timed by a 10 ns maximum delay alone, which is enough
  // only because the captured data holds while its toggle is on its way
  transfer_set_held: assert property (
    @(posedge clk_ring) disable iff (rst_ring_n !== 1'b1)
    request_toggle != acknowledge_sync |=> $stable(transfer_config) && $stable(transfer_restore)
  );

  snapshot_held: assert property (
    @(posedge clk_dsp) disable iff (rst_dsp_n !== 1'b1)
    snapshot_toggle != snapshot_acknowledge_sync |=> $stable(snapshot_status)
  );

endmodule
