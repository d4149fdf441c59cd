// Address windows in shadow and active copies, with commit drain, error log and the core end of the APB handshake.
module window_table
  import sector_agent_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable = 1'b0,   // scan enable, opens every clock gate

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

  // WINDOW COPIES
  logic [WINDOWS-1:0] shadow_valid;
  logic [WINDOWS-1:0] shadow_writable;
  logic [WINDOWS-1:0][23:0] shadow_base;
  logic [WINDOWS-1:0][23:0] shadow_limit;
  logic [WINDOWS-1:0] active_valid;
  logic [WINDOWS-1:0] active_writable;
  logic [WINDOWS-1:0][23:0] active_base;
  logic [WINDOWS-1:0][23:0] active_limit;


  // A balanced tree of greater and equal pairs, which maps shallower than the adder that a >= b becomes
  function automatic logic at_least(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] greater;
    logic [23:0] equal;
    greater = a & ~b;
    equal   = ~(a ^ b);
    for (int level = 1; level < 24; level = level * 2) begin
      for (int i = 0; i + level < 24; i = i + 2 * level) begin
        greater[i] = greater[i + level] || (equal[i + level] && greater[i]);
        equal[i]   = equal[i + level] && equal[i];
      end
    end
    return greater[0] || equal[0];
  endfunction

  // LOOKUPS
  // The active copy only ever takes a validated shadow, so at most one window matches and the index is an OR of
  // the match bits. This keeps a priority chain out of the path from the lookup address.
  logic [WINDOWS-1:0] store_match;
  logic [WINDOWS-1:0] own_match;
  logic [3:0]         store_index_next;
  logic [3:0]         own_index_next;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      store_match[i] = active_valid[i] && at_least(store_lookup_addr, active_base[i]) && at_least(active_limit[i], store_lookup_addr);
      own_match[i]   = active_valid[i] && at_least(own_lookup_addr, active_base[i]) && at_least(active_limit[i], own_lookup_addr);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      store_index_next[b] = 1'b0;
      own_index_next[b]   = 1'b0;
      for (int i = 0; i < WINDOWS; i++) begin
        if (i[b]) begin
          store_index_next[b] = store_index_next[b] || store_match[i];
          own_index_next[b]   = own_index_next[b] || own_match[i];
        end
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
      store_window_hit      <= |store_match;
      store_window_writable <= |(store_match & active_writable);
      store_window_index    <= store_index_next;
      own_window_hit        <= |own_match;
      own_window_writable   <= |(own_match & active_writable);
      own_window_index      <= own_index_next;
    end
  end

  // REQUEST FROM THE APB SIDE
  logic        request_sync;
  logic        command_busy;
  logic        command_execute;
  logic        validating;
  logic        validate_last;
  logic [11:0] command_addr;
  logic        command_write;
  logic [23:0] command_wdata;
  logic        request_new;
  logic        command_clk;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (apb_req_toggle),
    .q   (request_sync)
  );

  assign request_new = (request_sync != apb_ack_toggle) && !command_busy;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (request_new),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  // The fields have been still for two cycles when the synchronized toggle shows the change
  always_ff @(posedge command_clk) begin
    command_addr  <= apb_req_addr;
    command_write <= apb_req_write;
    command_wdata <= apb_req_wdata[23:0];
  end

  // COMMAND DECODE
  logic        region_main;
  logic        region_shadow;
  logic        region_active;
  logic [3:0]  window_select;
  logic [1:0]  field_select;
  logic [2:0]  error_select;
  logic [3:0]  read_select;
  logic        address_mapped;
  logic        address_writable;
  logic [23:0] read_value;
  logic        is_command;
  logic        command_onehot;
  logic        do_validate;
  logic        do_commit;
  logic        do_abort;
  logic        do_clear;
  logic        shadow_write;
  logic        command_error;
  logic        read_valid;
  logic        read_writable;
  logic [23:0] read_base;
  logic [23:0] read_limit;
  logic        shadow_read_valid;
  logic [23:0] shadow_read_base;
  logic [23:0] shadow_read_limit;
  logic        active_read_valid;
  logic [23:0] active_read_base;
  logic [23:0] active_read_limit;

  logic [7:0]  epoch;
  logic        commit_pending;
  logic        commit_done;
  logic        commit_aborted;
  logic        commit_refused;
  logic        validated;
  logic [15:0] affected_last;
  logic [15:0] affected_scan;
  logic [7:0]  first_error;
  logic [ERR_EVENTS-1:0][15:0] error_count;
  logic [3:0]  hold_age;
  logic        busy_sample;
  logic        commit_fire;
  logic [3:0]  check_outer;
  logic [3:0]  check_inner;

  assign region_main   = command_addr[11:8] == 4'h0;
  assign region_shadow = command_addr[11:8] == 4'h1;
  assign region_active = command_addr[11:8] == 4'h2;
  assign window_select = command_addr[7:4];
  assign field_select  = command_addr[3:2];
  assign error_select  = command_addr[4:2];

  // Register reads and the validation check share one multiplexer per copy, since no read runs during a check
  assign read_select       = validating ? check_inner : window_select;
  assign shadow_read_valid = shadow_valid[read_select];
  assign shadow_read_base  = shadow_base[read_select];
  assign shadow_read_limit = shadow_limit[read_select];
  assign active_read_valid = active_valid[read_select];
  assign active_read_base  = active_base[read_select];
  assign active_read_limit = active_limit[read_select];

  assign read_valid    = region_shadow ? shadow_read_valid : active_read_valid;
  assign read_writable = region_shadow ? shadow_writable[read_select] : active_writable[read_select];
  assign read_base     = region_shadow ? shadow_read_base : active_read_base;
  assign read_limit    = region_shadow ? shadow_read_limit : active_read_limit;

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
          2'd0:    read_value = read_base;
          2'd1:    read_value = read_limit;
          2'd2:    read_value = {22'h0, read_writable, read_valid};
          default: read_value = '0;
        endcase
      end else if (region_main) begin
        case (command_addr[7:2])
          6'h04: begin
            address_mapped = 1'b1;
            read_value     = {epoch, 7'h00, sweep_done, 3'h0, validated, commit_refused, commit_aborted, commit_done, commit_pending};
          end
          6'h05: begin
            address_mapped   = 1'b1;
            address_writable = 1'b1;
            is_command       = 1'b1;
          end
          6'h06: begin
            address_mapped = 1'b1;
            read_value     = {8'h00, affected_last};
          end
          6'h07: begin
            address_mapped = 1'b1;
            read_value     = {16'h0000, first_error};
          end
          6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: begin
            address_mapped = 1'b1;
            read_value     = {8'h00, error_count[error_select]};
          end
          default: begin
            address_mapped = 1'b0;
          end
        endcase
      end
    end
  end

  assign command_onehot = (command_wdata[3:0] != 4'h0) && ((command_wdata[3:0] & (command_wdata[3:0] - 4'd1)) == 4'h0);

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
  logic       check_ok;
  logic       check_load;
  logic       pair_bad;
  logic       answer;
  logic       answer_clk;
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

  assign answer = (command_execute && !do_validate) || validate_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_busy    <= 1'b0;
      command_execute <= 1'b0;
      apb_ack_toggle  <= request_sync;
      apb_ack_error   <= 1'b1;
    end else begin
      command_execute <= request_new;
      if (request_new) begin
        command_busy <= 1'b1;
      end
      if (answer) begin
        command_busy   <= 1'b0;
        apb_ack_toggle <= !apb_ack_toggle;
        apb_ack_error  <= validate_last ? 1'b0 : command_error;
      end
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer || reset),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  // No register reads past bit 23, so the top byte of the answer is tied off
  always_ff @(posedge answer_clk) begin
    apb_ack_rdata[23:0] <= (reset || validate_last || command_write || command_error) ? 24'h0 : read_value;
  end

  assign apb_ack_rdata[31:24] = 8'h00;

  // VALIDATION
  // Overlap is symmetric, so each unordered pair is checked once. For every outer window a load cycle copies it
  // into the held window, and the inner index then runs from the outer one, itself included, to 15. The check
  // takes 16 load cycles and 136 compare cycles.
  logic        held_valid;
  logic [23:0] held_base;
  logic [23:0] held_limit;
  logic        held_clk;
  logic        held_below_inner;
  logic        inner_below_held;
  logic        affected_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      validating  <= 1'b0;
      check_load  <= 1'b0;
      check_outer <= '0;
      check_inner <= '0;
      check_ok    <= 1'b0;
    end else if (execute_validate) begin
      validating  <= 1'b1;
      check_load  <= 1'b1;
      check_outer <= '0;
      check_inner <= '0;
      check_ok    <= 1'b1;
    end else if (validating) begin
      if (check_load) begin
        check_load <= 1'b0;
      end else begin
        check_ok <= check_ok && !pair_bad;
        if (check_inner != 4'hF) begin
          check_inner <= check_inner + 4'd1;
        end else if (check_outer != 4'hF) begin
          check_outer <= check_outer + 4'd1;
          check_inner <= check_outer + 4'd1;
          check_load  <= 1'b1;
        end else begin
          validating <= 1'b0;
        end
      end
    end
  end

  assign validate_last = validating && !check_load && (check_outer == 4'hF) && (check_inner == 4'hF);

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (validating && check_load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  // The affected set is taken here as well, because the shadow and active copies cannot change between a
  // passing check and the commit that it allows.
  assign affected_now = (shadow_read_valid || active_read_valid) &&
                        ({shadow_read_valid, shadow_writable[read_select], shadow_read_base, shadow_read_limit} !=
                         {active_read_valid, active_writable[read_select], active_read_base, active_read_limit});

  always_ff @(posedge held_clk) begin
    held_valid    <= shadow_read_valid;
    held_base     <= shadow_read_base;
    held_limit    <= shadow_read_limit;
    affected_scan <= {affected_now, affected_scan[15:1]};
  end

  assign held_below_inner = at_least(shadow_read_limit, held_base);
  assign inner_below_held = at_least(held_limit, shadow_read_base);

  // With the inner index on the outer one the second compare is the window's own base against its limit
  always_comb begin
    if (check_inner == check_outer) begin
      pair_bad = held_valid && !inner_below_held;
    end else begin
      pair_bad = held_valid && shadow_read_valid && held_below_inner && inner_below_held;
    end
  end

  // COMMIT
  logic        affected_clk;
  logic        affected_last_clk;
  logic [15:0] affected_value;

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
      commit_pending <= 1'b0;
      commit_done    <= 1'b0;
      commit_aborted <= 1'b0;
      commit_refused <= 1'b0;
      validated      <= 1'b0;
      hold_age       <= '0;
      epoch          <= '0;
    end else begin
      if (commit_pending && hold_age != 4'(HOLD_SETTLE)) begin
        hold_age <= hold_age + 4'd1;
      end
      if (execute_validate) begin
        validated <= 1'b0;
      end
      if (validate_last) begin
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
        commit_pending <= 1'b1;
        commit_done    <= 1'b0;
        commit_aborted <= 1'b0;
        commit_refused <= 1'b0;
        hold_age       <= '0;
      end
      if (execute_abort) begin
        commit_pending <= 1'b0;
        commit_aborted <= 1'b1;
      end
      if (commit_fire) begin
        commit_pending <= 1'b0;
        commit_done    <= 1'b1;
        validated      <= 1'b0;
        epoch          <= epoch + 8'd1;
      end
    end
  end

  // Both sets take the scan on an accepted commit and zero on a reset; the driven set is also zeroed when the
  // commit ends
  assign affected_value = (execute_commit && !reset) ? affected_scan : 16'h0000;

  clock_gate u_affected_last_gate (
    .clk         (clk),
    .enable      (execute_commit || reset),
    .test_enable (test_enable),
    .gated_clk   (affected_last_clk)
  );

  clock_gate u_affected_gate (
    .clk         (clk),
    .enable      (execute_commit || execute_abort || commit_fire || reset),
    .test_enable (test_enable),
    .gated_clk   (affected_clk)
  );

  always_ff @(posedge affected_last_clk) begin
    affected_last <= affected_value;
  end

  always_ff @(posedge affected_clk) begin
    affected_windows <= affected_value;
  end

  assign commit_hold  = commit_pending;
  assign window_epoch = epoch;

  // SHADOW COPY
  logic [23:0] shadow_data;
  logic        shadow_control_write;

  assign shadow_data = reset ? 24'h000000 : command_wdata;

  for (genvar i = 0; i < WINDOWS; i++) begin : g_shadow
    logic base_clk;
    logic limit_clk;

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (reset || (execute_shadow_write && window_select == 4'(i) && field_select == 2'd0)),
      .test_enable (test_enable),
      .gated_clk   (base_clk)
    );

    clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (reset || (execute_shadow_write && window_select == 4'(i) && field_select == 2'd1)),
      .test_enable (test_enable),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge base_clk) begin
      shadow_base[i] <= shadow_data;
    end

    always_ff @(posedge limit_clk) begin
      shadow_limit[i] <= shadow_data;
    end
  end

  assign shadow_control_write = execute_shadow_write && field_select == 2'd2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOWS; i++) begin
      if (reset || (shadow_control_write && window_select == 4'(i))) begin
        shadow_valid[i]    <= shadow_data[0];
        shadow_writable[i] <= shadow_data[1];
      end
    end
  end

  // ACTIVE COPY
  // The whole active copy changes on one edge, so no lookup sees a mix of old and new windows. Only the valid
  // bits take the reset directly. The other fields load the shadow, which the first reset cycle has zeroed, and
  // every core reset lasts many cycles.
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit_fire || reset),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_valid    <= reset ? '0 : shadow_valid;
    active_writable <= shadow_writable;
    active_base     <= shadow_base;
    active_limit    <= shadow_limit;
  end

  // ERROR LOG
  always_ff @(posedge clk) begin
    if (reset) begin
      first_error <= '0;
    end else if (execute_clear || first_error == 8'h00) begin
      first_error <= error_event;
    end
  end

  for (genvar k = 0; k < ERR_EVENTS; k++) begin : g_error_count
    logic count_clk;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (reset || execute_clear || (error_event[k] && error_count[k] != 16'hFFFF)),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        error_count[k] <= '0;
      end else if (execute_clear) begin
        error_count[k] <= {15'h0000, error_event[k]};
      end else begin
        error_count[k] <= error_count[k] + 16'd1;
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
