// Merge buffer: 64 sector entries with keys in flops, the one-cycle match, drains and the byte RAMs.
module merge_buffer
  import sector_agent_pkg::*;
  import sector_core_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // B1 LOCK QUERY
  input  logic [8:0]   lock_bank_set,
  output logic [7:0]   lock_ways,

  // B2 OPERATION
  input  logic         op_valid,
  input  logic [2:0]   op,
  input  logic [13:0]  op_key,
  input  logic [11:0]  op_ways,                // way candidates, three bits each
  input  logic [3:0]   op_way_select,          // one-hot over op_ways, late from the decision
  input  logic [27:0]  op_line,                // address [43:19] and [9:7]
  input  logic         op_full,
  output logic [1:0]   install_wait_sectors,   // registered, read in the install's B3
  output logic [5:0]   store_entry,            // entry written by the B3 store
  output logic         stall,

  // B3 STORE WRITE
  input  logic         store_write,
  input  logic [31:0]  store_byte_en,
  input  logic [255:0] store_data,

  // SNOOP B3
  input  logic         snoop_b3,
  output logic [1:0]   snoop_sectors,          // buffered sectors the B3 snoop will read
  output logic [1:0]   snoop_drain,            // kept entries queued for drain in the snoop's B3
  output logic [5:0]   snoop_drain_entry [2],
  output logic         snoop_read_valid,       // one buffered sector of the snoop, a cycle after its read
  output logic         snoop_read_sector,

  // DRAIN
  input  logic         retry_pending [2],
  input  logic [7:0]   retry_set [2],
  output logic         drain_valid,
  output logic [43:5]  drain_addr,
  output logic [5:0]   drain_entry,
  input  logic         drain_taken,
  input  logic         drain_read,
  input  logic [5:0]   drain_read_entry,
  output logic         drain_read_granted,
  input  logic         drain_free,
  input  logic [5:0]   drain_free_entry,

  // READ DATA, SHARED BY SNOOPS AND DRAINS
  output logic [255:0] read_data,
  output logic [31:0]  read_valid,
  output logic         read_parity_error,

  // COUNTS
  output logic [6:0]   used_count,
  output logic [6:0]   waiting_count
);

  localparam int ENTRIES = MERGE_ENTRIES;
  localparam int WATERMARK = 32;

  // ENTRY STATE
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] draining;                  // out of the match
  logic [ENTRIES-1:0] queued;                    // drain in the L2 access queue
  logic [ENTRIES-1:0] full;
  logic [ENTRIES-1:0] aged;
  logic [ENTRIES-1:0] old;
  logic [13:0]        key [ENTRIES];
  logic [27:0]        line [ENTRIES];            // address [43:19] and [9:7]

  // ---------------------------------------------------------------------------
  // LOCK QUERY
  // ---------------------------------------------------------------------------
  always_comb begin
    lock_ways = 8'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid[entry] && key[entry][13:5] == lock_bank_set) begin
        lock_ways[key[entry][4:2]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // B2 MATCH
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] match;
  logic [5:0]         free_entry;
  logic               free_found;
  logic [5:0]         match_entry;
  logic               store_op;
  logic               allocate;

  assign store_op  = op == MERGE_STORE || op == MERGE_STORE_WAIT || op == MERGE_STORE_EVICT;

  // The compares depend on registered fields alone. Each entry's way is compared with all four
  // candidate ways, and the operation and the chosen way, which come late from the B2 decision,
  // only select among the results.
  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] exact_match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [3:0] way_equal;
      for (int candidate = 0; candidate < 4; candidate++) begin
        way_equal[candidate] = key[entry][4:2] == op_ways[candidate*3 +: 3];
      end
      line_match[entry]  = valid[entry] && !draining[entry] && key[entry][13:5] == op_key[13:5]
                        && key[entry][1] == op_key[1] && (way_equal & op_way_select) != 4'b0;
      exact_match[entry] = line_match[entry] && key[entry][0] == op_key[0];
      case (op)
        MERGE_SNOOP_KEEP, MERGE_SNOOP_DROP: match[entry] = line_match[entry] && !waiting[entry];
        MERGE_INSTALL, MERGE_REFUSE:        match[entry] = line_match[entry] && waiting[entry];
        default:                            match[entry] = exact_match[entry];
      endcase
    end
  end

  // An entry is allocated only when no entry matches its key exactly, so at most one matches and
  // the entry number is an OR of the hits rather than a priority chain
  always_comb begin
    match_entry = 6'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match_entry = match_entry | (exact_match[entry] ? 6'(entry) : 6'd0);
    end
  end

  one_exact_match : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(op_valid && store_op) || $onehot0(exact_match));

  // Free entry, chosen one cycle ahead. The first two free entries come from the registered valid
  // bits alone, and the allocation of this cycle only chooses between them, which keeps the match
  // out of the priority encoders.
  logic [5:0] first_free;
  logic [5:0] second_free;
  logic       first_found;
  logic       second_found;

  // Lowest set bits by two's complement, which synthesis builds as prefix trees rather than a chain
  logic [ENTRIES-1:0] free_mask;
  logic [ENTRIES-1:0] later_mask;
  logic [ENTRIES-1:0] first_onehot;
  logic [ENTRIES-1:0] second_onehot;

  assign free_mask     = ~valid;
  assign first_onehot  = free_mask & (~free_mask + 1'b1);
  assign later_mask    = free_mask & (free_mask - 1'b1);
  assign second_onehot = later_mask & (~later_mask + 1'b1);
  assign first_found   = free_mask != '0;
  assign second_found  = later_mask != '0;

  always_comb begin
    first_free  = 6'd0;
    second_free = 6'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      first_free  = first_free | (first_onehot[entry] ? 6'(entry) : 6'd0);
      second_free = second_free | (second_onehot[entry] ? 6'(entry) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && first_free == free_entry) begin
      free_entry <= second_free;
      free_found <= second_found;
    end else begin
      free_entry <= first_free;
      free_found <= first_found;
    end
  end

  assign allocate = op_valid && store_op && exact_match == '0;

  alloc_has_room : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(allocate) || (free_found && !valid[free_entry]));

  // Snoop and install hits by sector, registered
  logic [1:0]  sector_hit;
  logic [5:0]  sector_entry [2];
  logic [1:0]  r_sector_hit;
  logic [5:0]  r_sector_entry [2];
  logic        r_snoop;
  logic        r_snoop_drop;
  logic        r_store;
  logic        r_allocate;
  logic [5:0]  r_store_entry;

  // Keys are unique among entries in the match, so each sector has one hit at most and its entry
  // number is an OR of the hits
  logic [ENTRIES-1:0] sector_match [2];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      sector_match[0][entry] = match[entry] && !key[entry][0];
      sector_match[1][entry] = match[entry] && key[entry][0];
    end
    for (int index = 0; index < 2; index++) begin
      sector_hit[index]   = sector_match[index] != '0;
      sector_entry[index] = 6'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        sector_entry[index] = sector_entry[index] | (sector_match[index][entry] ? 6'(entry) : 6'd0);
      end
    end
  end

  one_hit_per_sector : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !op_valid || ($onehot0(sector_match[0]) && $onehot0(sector_match[1])));

  always_ff @(posedge clk) begin
    if (reset) begin
      r_snoop      <= 1'b0;
      r_snoop_drop <= 1'b0;
      r_store      <= 1'b0;
      r_sector_hit <= 2'b0;
    end else if (op_valid) begin
      r_snoop      <= op == MERGE_SNOOP_KEEP || op == MERGE_SNOOP_DROP;
      r_snoop_drop <= op == MERGE_SNOOP_DROP;
      r_store      <= store_op;
      r_sector_hit <= sector_hit;
    end else if (snoop_b3 || store_write) begin
      r_snoop      <= 1'b0;
      r_store      <= 1'b0;
      r_sector_hit <= 2'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      r_sector_entry[0] <= sector_entry[0];
      r_sector_entry[1] <= sector_entry[1];
      r_allocate        <= allocate;
      r_store_entry     <= allocate ? free_entry : match_entry;
    end
  end

  assign install_wait_sectors = r_sector_hit;
  assign store_entry          = r_store_entry;
  assign snoop_sectors        = r_snoop ? r_sector_hit : 2'b0;

  // ---------------------------------------------------------------------------
  // SNOOP READS AND STALL
  // ---------------------------------------------------------------------------
  // A snoop with buffered bytes in both sectors reads one in its B3 and the other in the stall cycle.
  logic        snoop_second;
  logic        snoop_read;
  logic        snoop_read_sector_now;
  logic [5:0]  snoop_read_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall        <= 1'b0;
      snoop_second <= 1'b0;
    end else begin
      stall        <= op_valid && (op == MERGE_SNOOP_KEEP || op == MERGE_SNOOP_DROP) && sector_hit == 2'b11;
      snoop_second <= snoop_b3 && r_snoop && r_sector_hit == 2'b11;
    end
  end

  assign snoop_read            = (snoop_b3 && r_snoop && r_sector_hit != 2'b0) || snoop_second;
  assign snoop_read_sector_now = snoop_second || !r_sector_hit[0];
  assign snoop_read_entry      = r_sector_entry[snoop_read_sector_now];

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_read_valid <= 1'b0;
    end else begin
      snoop_read_valid <= snoop_read;
    end
  end

  always_ff @(posedge clk) begin
    snoop_read_sector <= snoop_read_sector_now;
  end

  // Kept entries of a snoop drain ahead of any later access to their sectors
  for (genvar index = 0; index < 2; index++) begin : g_snoop_drain
    assign snoop_drain[index]       = snoop_b3 && r_snoop && !r_snoop_drop && r_sector_hit[index]
                                   && !queued[r_sector_entry[index]];
    assign snoop_drain_entry[index] = r_sector_entry[index];
  end

  // ---------------------------------------------------------------------------
  // DRAIN SELECTION
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] candidate;
  logic               over_watermark;
  logic [7:0]         age_timer;

  assign over_watermark = used_count > 7'(WATERMARK);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate[entry] = valid[entry] && !waiting[entry] && !draining[entry]
                      && (full[entry] || old[entry] || over_watermark
                          || (retry_pending[key[entry][13]] && retry_set[key[entry][13]] == key[entry][12:5]));
    end
  end

  always_comb begin
    drain_entry = 6'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (candidate[entry]) begin
        drain_entry = 6'(entry);
      end
    end
  end

  assign drain_valid = candidate != '0;
  assign drain_addr  = {line[drain_entry][27:3], key[drain_entry][12:5], key[drain_entry][13],
                        line[drain_entry][2:0], key[drain_entry][1:0]};

  // ---------------------------------------------------------------------------
  // ENTRY UPDATE
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      valid     <= '0;
      waiting   <= '0;
      draining  <= '0;
      queued    <= '0;
      full      <= '0;
      aged      <= '0;
      old       <= '0;
      age_timer <= 8'd0;
    end else begin
      age_timer <= age_timer + 8'd1;
      if (age_timer == 8'hFF) begin
        old  <= old | (aged & valid);
        aged <= valid;
      end

      // A store to an evicted half is out of the match from the start, and B3 queues its drain
      if (allocate) begin
        valid[free_entry]   <= 1'b1;
        waiting[free_entry] <= op == MERGE_STORE_WAIT;
        draining[free_entry] <= op == MERGE_STORE_EVICT;
        queued[free_entry]   <= op == MERGE_STORE_EVICT;
        full[free_entry]    <= op_full;
        aged[free_entry]    <= 1'b0;
        old[free_entry]     <= 1'b0;
      end else if (op_valid && store_op && op_full) begin
        full <= full | exact_match;
      end

      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (op_valid && match[entry]) begin
          case (op)
            MERGE_SNOOP_KEEP, MERGE_SNOOP_DROP: draining[entry] <= 1'b1;
            MERGE_INSTALL:                      waiting[entry]  <= 1'b0;
            MERGE_REFUSE:                       valid[entry]    <= 1'b0;
            default: ;
          endcase
        end
      end

      if (drain_taken) begin
        draining[drain_entry] <= 1'b1;
        queued[drain_entry]   <= 1'b1;
      end
      for (int index = 0; index < 2; index++) begin
        if (snoop_drain[index]) begin
          queued[r_sector_entry[index]] <= 1'b1;
        end
      end
      // A dropped entry whose drain is already queued is freed by that drain
      if (snoop_read && r_snoop_drop && !queued[snoop_read_entry]) begin
        valid[snoop_read_entry] <= 1'b0;
      end
      if (drain_free) begin
        valid[drain_free_entry] <= 1'b0;
      end
    end
  end

  // Keys and lines, gated per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_key
    logic        key_clk;
    logic [13:0] entry_key;
    logic [27:0] entry_line;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (allocate && free_entry == 6'(entry)),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      entry_key  <= op_key;
      entry_line <= op_line;
    end

    assign key[entry]  = entry_key;
    assign line[entry] = entry_line;
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      used_count    <= 7'd0;
      waiting_count <= 7'd0;
    end else begin
      used_count    <= 7'($countones(valid));
      waiting_count <= 7'($countones(valid & waiting));
    end
  end

  // ---------------------------------------------------------------------------
  // RAM ACCESS
  // ---------------------------------------------------------------------------
  logic [5:0]  read_entry;
  logic        ram_read;
  logic [31:0] write_parity;
  logic [63:0] flag_mask;
  logic [31:0] read_parity;
  logic        drain_read_now;

  // A drain read waits a cycle when B3 writes the same entry
  assign drain_read_granted = drain_read && !snoop_read
                           && !(store_write && r_store && r_store_entry == drain_read_entry);
  assign drain_read_now     = drain_read_granted;
  assign ram_read           = snoop_read || drain_read_now;
  assign read_entry         = snoop_read ? snoop_read_entry : drain_read_entry;

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_parity
    assign write_parity[byte_index] = ^store_data[byte_index*8 +: 8];
  end

  assign flag_mask = r_allocate ? 64'hFFFF_FFFF_FFFF_FFFF : {store_byte_en, store_byte_en};

  merge_ram u_ram (
    .clk             (clk),
    .read            (ram_read),
    .read_entry      (read_entry),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .read_parity     (read_parity),
    .write           (store_write && r_store),
    .write_entry     (r_store_entry),
    .write_data      (store_data),
    .write_byte_mask (store_byte_en),
    .write_flags     ({write_parity & store_byte_en, store_byte_en}),
    .write_flag_mask (flag_mask)
  );

  always_comb begin
    read_parity_error = 1'b0;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (read_valid[byte_index] && (^read_data[byte_index*8 +: 8]) != read_parity[byte_index]) begin
        read_parity_error = 1'b1;
      end
    end
  end

  // CHECKS
  store_has_entry : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(store_write && r_store) || (valid[r_store_entry]));

endmodule
