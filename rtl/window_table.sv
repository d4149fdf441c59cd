// Address windows in shadow and active copies, with commit drain, error log and the core end of the APB handshake.
module window_table
  import sector_agent_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // LOOKUPS
  input  logic [43:20] store_lookup_addr,
  output logic        store_window_hit,
  output logic        store_window_writable,
  output logic [3:0]  store_window_index,
  input  logic [43:20] own_lookup_addr,
  output logic        own_window_hit,
  output logic        own_window_writable,
  output logic [3:0]  own_window_index,

  // COMMIT
  output logic [7:0]  window_epoch,
  output logic        commit_hold,
  output logic [15:0] affected_windows,
  input  logic        affected_busy,

  // CORE EVENTS
  input  logic [7:0]  error_event,
  input  logic        sweep_done,

  // HANDSHAKE
  input  logic        apb_req_toggle,
  input  logic        apb_req_write,
  input  logic [11:0] apb_req_addr,
  input  logic [31:0] apb_req_wdata,
  output logic        apb_ack_toggle,
  output logic [31:0] apb_ack_rdata,
  output logic        apb_ack_error,
  output logic        core_active
);

  localparam int WINDOWS     = 16;
  localparam int HOLD_SETTLE = 9;   // commit_hold cycles before the registered affected_busy is trusted

  typedef struct packed {
    logic        valid;
    logic        writable;
    logic [23:0] base;
    logic [23:0] limit;
  } window_t;

  window_t shadow [WINDOWS];
  window_t active [WINDOWS];

  // LOOKUPS
  logic [WINDOWS-1:0] store_match;
  logic [WINDOWS-1:0] own_match;
  logic               store_hit_next;
  logic               own_hit_next;
  logic [3:0]         store_index_next;
  logic [3:0]         own_index_next;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      store_match[i] = active[i].valid && (active[i].base <= store_lookup_addr) && (store_lookup_addr <= active[i].limit);
      own_match[i]   = active[i].valid && (active[i].base <= own_lookup_addr) && (own_lookup_addr <= active[i].limit);
    end
  end

  // Lowest index wins
  always_comb begin
    store_hit_next   = 1'b0;
    store_index_next = '0;
    own_hit_next     = 1'b0;
    own_index_next   = '0;
    for (int i = WINDOWS - 1; i >= 0; i--) begin
      if (store_match[i]) begin
        store_hit_next   = 1'b1;
        store_index_next = 4'(i);
      end
      if (own_match[i]) begin
        own_hit_next   = 1'b1;
        own_index_next = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_window_hit      <= 1'b0;
      store_window_writable <= 1'b0;
      store_window_index    <= '0;
      own_window_hit        <= 1'b0;
      own_window_writable   <= 1'b0;
      own_window_index      <= '0;
    end else begin
      store_window_hit      <= store_hit_next;
      store_window_writable <= store_hit_next && active[store_index_next].writable;
      store_window_index    <= store_index_next;
      own_window_hit        <= own_hit_next;
      own_window_writable   <= own_hit_next && active[own_index_next].writable;
      own_window_index      <= own_index_next;
    end
  end

  // REQUEST FROM THE APB SIDE
  logic        request_sync;
  logic        command_busy;
  logic        command_execute;
  logic        validating;
  logic [11:0] command_addr;
  logic        command_write;
  logic [23:0] command_wdata;
  logic        request_new;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (apb_req_toggle),
    .q   (request_sync)
  );

  assign request_new = (request_sync != apb_ack_toggle) && !command_busy;

  // The fields have been still for two cycles when the synchronized toggle shows the change
  always_ff @(posedge clk) begin
    if (request_new) begin
      command_addr  <= apb_req_addr;
      command_write <= apb_req_write;
      command_wdata <= apb_req_wdata[23:0];
    end
  end

  // COMMAND DECODE
  logic        region_main;
  logic        region_shadow;
  logic        region_active;
  logic [3:0]  window_select;
  logic [1:0]  field_select;
  logic [2:0]  error_select;
  logic        address_mapped;
  logic        address_writable;
  logic [31:0] read_value;
  logic        is_command;
  logic        command_onehot;
  logic        do_validate;
  logic        do_commit;
  logic        do_abort;
  logic        do_clear;
  logic        shadow_write;
  logic        command_error;
  window_t     entry;
  window_t     first_window;
  window_t     second_window;

  logic [7:0]  epoch;
  logic        commit_pending;
  logic        commit_done;
  logic        commit_aborted;
  logic        commit_refused;
  logic        validated;
  logic [15:0] affected_last;
  logic [15:0] affected_now;
  logic [7:0]  first_error;
  logic [15:0] error_count [ERR_EVENTS];
  logic [3:0]  hold_age;
  logic        busy_sample;
  logic        commit_fire;

  assign region_main   = command_addr[11:8] == 4'h0;
  assign region_shadow = command_addr[11:8] == 4'h1;
  assign region_active = command_addr[11:8] == 4'h2;
  assign window_select = command_addr[7:4];
  assign field_select  = command_addr[3:2];
  assign error_select  = command_addr[4:2];
  assign entry         = region_shadow ? first_window : active[window_select];

  always_comb begin
    address_mapped   = 1'b0;
    address_writable = 1'b0;
    read_value       = '0;
    is_command       = 1'b0;
    if (command_addr[1:0] == 2'b00) begin
      if (region_shadow || region_active) begin
        address_mapped   = field_select != 2'd3;
        address_writable = region_shadow;
        case (field_select)
          2'd0:    read_value = {8'h00, entry.base};
          2'd1:    read_value = {8'h00, entry.limit};
          2'd2:    read_value = {30'h0, entry.writable, entry.valid};
          default: read_value = '0;
        endcase
      end else if (region_main) begin
        case (command_addr[7:2])
          6'h04: begin
            address_mapped = 1'b1;
            read_value     = {8'h00, epoch, 7'h00, sweep_done, 3'h0, validated, commit_refused, commit_aborted, commit_done, commit_pending};
          end
          6'h05: begin
            address_mapped   = 1'b1;
            address_writable = 1'b1;
            is_command       = 1'b1;
          end
          6'h06: begin
            address_mapped = 1'b1;
            read_value     = {16'h0000, affected_last};
          end
          6'h07: begin
            address_mapped = 1'b1;
            read_value     = {24'h000000, first_error};
          end
          6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: begin
            address_mapped = 1'b1;
            read_value     = {16'h0000, error_count[error_select]};
          end
          default: begin
            address_mapped = 1'b0;
          end
        endcase
      end
    end
  end

  assign command_onehot = (command_wdata[3:0] == 4'b0001) || (command_wdata[3:0] == 4'b0010) || (command_wdata[3:0] == 4'b0100) || (command_wdata[3:0] == 4'b1000);

  always_comb begin
    do_validate   = 1'b0;
    do_commit     = 1'b0;
    do_abort      = 1'b0;
    do_clear      = 1'b0;
    shadow_write  = 1'b0;
    command_error = 1'b0;
    if (!address_mapped) begin
      command_error = 1'b1;
    end else if (command_write && !address_writable) begin
      command_error = 1'b1;
    end else if (command_write && is_command) begin
      if (!command_onehot) begin
        command_error = 1'b1;
      end else if (command_wdata[0]) begin
        command_error = commit_pending;
        do_validate   = !commit_pending;
      end else if (command_wdata[1]) begin
        command_error = commit_pending || !validated;
        do_commit     = !commit_pending;
      end else if (command_wdata[2]) begin
        do_abort = 1'b1;
      end else begin
        do_clear = 1'b1;
      end
    end else if (command_write) begin
      command_error = commit_pending;
      shadow_write  = !commit_pending;
    end
  end

  // COMMAND SEQUENCE
  logic [7:0] check_step;
  logic       check_ok;
  logic       pair_bad;
  logic       execute_validate;
  logic       execute_commit;
  logic       execute_abort;
  logic       execute_clear;
  logic       execute_shadow_write;
  logic       execute_refuse;

  assign execute_validate     = command_execute && do_validate;
  assign execute_commit       = command_execute && do_commit && validated;
  assign execute_refuse       = command_execute && do_commit && !validated;
  assign execute_abort        = command_execute && do_abort && commit_pending && !commit_fire;
  assign execute_clear        = command_execute && do_clear;
  assign execute_shadow_write = command_execute && shadow_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_busy    <= 1'b0;
      command_execute <= 1'b0;
      validating      <= 1'b0;
      check_step      <= '0;
      check_ok        <= 1'b0;
      apb_ack_toggle  <= request_sync;
      apb_ack_error   <= 1'b1;
      apb_ack_rdata   <= '0;
    end else begin
      command_execute <= request_new;
      if (request_new) begin
        command_busy <= 1'b1;
      end
      if (execute_validate) begin
        validating <= 1'b1;
        check_step <= '0;
        check_ok   <= 1'b1;
      end
      if (validating) begin
        check_step <= check_step + 8'd1;
        check_ok   <= check_ok && !pair_bad;
      end
      if (command_execute && !do_validate) begin
        command_busy   <= 1'b0;
        apb_ack_toggle <= !apb_ack_toggle;
        apb_ack_error  <= command_error;
        apb_ack_rdata  <= (command_write || command_error) ? 32'h0 : read_value;
      end
      if (validating && check_step == 8'hFF) begin
        validating     <= 1'b0;
        command_busy   <= 1'b0;
        apb_ack_toggle <= !apb_ack_toggle;
        apb_ack_error  <= 1'b0;
        apb_ack_rdata  <= '0;
      end
    end
  end

  // VALIDATION
  // One ordered pair of shadow windows per cycle, both orders, so 256 cycles

  // Register reads share the first window's multiplexer, since no read runs during a check
  assign first_window  = shadow[validating ? check_step[7:4] : window_select];
  assign second_window = shadow[check_step[3:0]];

  always_comb begin
    if (check_step[7:4] == check_step[3:0]) begin
      pair_bad = first_window.valid && (first_window.base > first_window.limit);
    end else begin
      pair_bad = first_window.valid && second_window.valid && (first_window.base <= second_window.limit) && (second_window.base <= first_window.limit);
    end
  end

  // COMMIT
  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      affected_now[i] = (shadow[i].valid || active[i].valid) && (shadow[i] != active[i]);
    end
  end

  // Sampled once here, so the core's busy logic does not reach the enables of the whole active copy
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_sample <= 1'b1;
    end else begin
      busy_sample <= affected_busy;
    end
  end

  assign commit_fire = commit_pending && (hold_age == 4'(HOLD_SETTLE)) && !busy_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending   <= 1'b0;
      commit_done      <= 1'b0;
      commit_aborted   <= 1'b0;
      commit_refused   <= 1'b0;
      validated        <= 1'b0;
      hold_age         <= '0;
      epoch            <= '0;
      affected_last    <= '0;
      affected_windows <= '0;
    end else begin
      if (commit_pending && hold_age != 4'(HOLD_SETTLE)) begin
        hold_age <= hold_age + 4'd1;
      end
      if (execute_validate) begin
        validated <= 1'b0;
      end
      if (validating && check_step == 8'hFF) begin
        validated <= check_ok && !pair_bad;
      end
      if (execute_shadow_write) begin
        validated <= 1'b0;
      end
      if (execute_refuse) begin
        commit_done    <= 1'b0;
        commit_aborted <= 1'b0;
        commit_refused <= 1'b1;
      end
      if (execute_commit) begin
        commit_pending   <= 1'b1;
        commit_done      <= 1'b0;
        commit_aborted   <= 1'b0;
        commit_refused   <= 1'b0;
        hold_age         <= '0;
        affected_last    <= affected_now;
        affected_windows <= affected_now;
      end
      if (execute_abort) begin
        commit_pending   <= 1'b0;
        commit_aborted   <= 1'b1;
        affected_windows <= '0;
      end
      if (commit_fire) begin
        commit_pending   <= 1'b0;
        commit_done      <= 1'b1;
        validated        <= 1'b0;
        epoch            <= epoch + 8'd1;
        affected_windows <= '0;
      end
    end
  end

  assign commit_hold  = commit_pending;
  assign window_epoch = epoch;

  // WINDOW COPIES
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < WINDOWS; i++) begin
        shadow[i] <= '0;
        active[i] <= '0;
      end
    end else begin
      if (execute_shadow_write) begin
        case (field_select)
          2'd0:    shadow[window_select].base <= command_wdata[23:0];
          2'd1:    shadow[window_select].limit <= command_wdata[23:0];
          default: begin
            shadow[window_select].valid    <= command_wdata[0];
            shadow[window_select].writable <= command_wdata[1];
          end
        endcase
      end
      // The whole active copy changes on one edge, so no lookup sees a mix of old and new windows
      if (commit_fire) begin
        for (int i = 0; i < WINDOWS; i++) begin
          active[i] <= shadow[i];
        end
      end
    end
  end

  // ERROR LOG
  always_ff @(posedge clk) begin
    if (reset) begin
      first_error <= '0;
      for (int k = 0; k < ERR_EVENTS; k++) begin
        error_count[k] <= '0;
      end
    end else begin
      if (execute_clear || first_error == 8'h00) begin
        first_error <= error_event;
      end
      for (int k = 0; k < ERR_EVENTS; k++) begin
        if (execute_clear) begin
          error_count[k] <= {15'h0000, error_event[k]};
        end else if (error_event[k] && error_count[k] != 16'hFFFF) begin
          error_count[k] <= error_count[k] + 16'd1;
        end
      end
    end
  end

  // CORE STATE FOR THE APB SIDE
  always_ff @(posedge clk) begin
    if (reset) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

endmodule
