// Transaction-level reference model of the sector agent slice, as seen at its ports.
package sector_agent_ref;
  import sector_agent_pkg::*;

  typedef bit [43:6] half_addr_t;
  typedef bit [43:5] sector_addr_t;

  // STORE RECORD
  class store_c;
    longint     cycle;
    half_addr_t half;
    bit [511:0] data;          // laid out on the half
    bit [63:0]  mask;
  endclass

  // IMAGE SNAPSHOT
  class snap_c;
    longint     cycle;
    bit [511:0] image;
    bit [63:0]  known;
    bit         dirty;
    store_c     store;         // the store that made it, null for a base image
  endclass

  // OWNERSHIP REQUEST RECORD
  class own_c;
    int         id;
    half_addr_t half;
    longint     cycle;
    longint     satisfied = -1; // cycle from which a response may leave
    bit         expect_error;
  endclass

  // SNOOP RECORD
  class snoop_c;
    bit [11:0]  uqid;
    bit [1:0]   opcode;
    half_addr_t half;
    longint     cycle;
    bit         held;          // sampled after the GO of a live RdOwn
    bit         during_evict;  // sampled while the half's eviction was outstanding
    bit         post_fill;     // sampled after a GO, shortly after the fill, before the slice may have installed
    bit         before_go;     // sampled while the half's RdOwn waited for its GO
    int         later_from;    // first history entry after the snoop
    bit         responded;
    bit [7:0]   allowed;       // response opcodes accepted
    bit         expect_data;
    bit [1:0]   next_state;
    snap_c      images[$];     // data candidates
    bit         poison;
    longint     last_return = -1;
    longint     rsp_cycle;
  endclass

  // D2H REQUEST RECORD
  class req_c;
    bit [11:0]  cqid;
    bit [1:0]   opcode;
    half_addr_t half;
    longint     cycle;
  endclass

  // HOST-LINE STATE
  class half_c;
    half_addr_t addr;
    bit [1:0]   state = STATE_I;
    bit         dirty;
    bit [511:0] image;
    bit [63:0]  known;
    bit         poisoned;
    store_c     waiting[$];
    store_c     maybe_waiting[$];   // race stores whose bytes the line already held, so the data cannot tell
    snap_c      history[$];
    own_c       owners[$];

    // tracker
    bit         live;
    bit [11:0]  cqid;
    bit         nodata;
    bit         got_go;
    bit [1:0]   go_state;
    longint     go_cycle;
    bit         got_data;
    bit [511:0] fill;
    bit         fill_poison;
    longint     fill_cycle = -1;
    bit         install_deferred;
    snoop_c     held[$];
    snoop_c     open_snoop;         // answered held snoop whose data beat settles the eviction's candidates
    longint     nodata_asked = -1;  // request cycle of a RdOwnNoData checked once the held snoops are done

    // eviction
    bit         evicting;
    bit [11:0]  evict_cqid;
    bit [1:0]   evict_state;
    bit         evict_forwarded;
    bit         evict_snooped;
    bit         evict_pulled;    // GO_WritePull seen, data not yet sent

    // the last eviction, which the slice may still answer snoops from until it has freed the entry
    longint     evict_done_cycle = -1;
    bit [1:0]   done_state;
    bit         done_dirty;
    snap_c      done_images[$];

    // the line before the last snoop, for an eviction that the slice ordered ahead of that snoop
    longint     snoop_cycle = -1;
    bit [1:0]   pre_state;
    bit         pre_dirty;
    bit [511:0] pre_image;
    bit [63:0]  pre_known;
    snap_c      evict_images[$];
    longint     evict_cycle;
  endclass

  // L2 CONTENTS
  class l2_c;
    bit [255:0] data[sector_addr_t];
    bit         poison[sector_addr_t];
    longint     invalidated[sector_addr_t];   // cycle of the last invalidate
    longint     owed[sector_addr_t];          // sampling cycle of a SnpInv whose invalidate has not arrived

    function void write(sector_addr_t addr, bit invalidate, bit [255:0] wdata, bit [31:0] mask, bit wpoison,
                        longint cycle = 0);
      bit [255:0] old;
      if (invalidate) begin
        data.delete(addr);
        poison.delete(addr);
        invalidated[addr] = cycle;
        owed.delete(addr);
        return;
      end
      old = fresh(addr);
      if (data.exists(addr))
        old = data[addr];
      for (int i = 0; i < 32; i++)
        if (mask[i])
          old[8*i +: 8] = wdata[8*i +: 8];
      data[addr] = old;
      if (wpoison)
        poison[addr] = 1'b1;
      else if (mask == '1)
        poison[addr] = 1'b0;
    endfunction

    function bit [255:0] read(sector_addr_t addr, output bit rpoison);
      rpoison = 1'b0;
      if (poison.exists(addr))
        rpoison = poison[addr];
      if (data.exists(addr))
        return data[addr];
      return fresh(addr);
    endfunction

    // A SnpInv that takes a held half to I owes an invalidate of both its sectors, issued after the snoop was sampled.
    function void expect_invalidate(half_addr_t half, longint since);
      for (int sector = 0; sector < 2; sector++) begin
        sector_addr_t addr = {half, 1'(sector)};
        if (!(invalidated.exists(addr) && invalidated[addr] >= since))
          owed[addr] = since;
      end
    endfunction

    // Unwritten sectors read as a pattern that no host line uses.
    function bit [255:0] fresh(sector_addr_t addr);
      bit [255:0] pattern;
      bit [31:0]  word = 32'hDEAD_0000 ^ addr[36:5];
      for (int i = 0; i < 8; i++)
        pattern[32*i +: 32] = word;
      return pattern;
    endfunction
  endclass

  // MODEL
  class sector_agent_model;
    longint           cycle;
    int               errors;
    int               printed;
    string            first_error;
    longint           first_error_cycle = -1;
    string            test_name;
    half_c            halves[half_addr_t];
    bit [511:0]       hostmem[half_addr_t];
    l2_c              l2 = new();
    snoop_c           snoops[bit [11:0]];
    snoop_c           data_due[bit [11:0]];
    bit [513:0]       early_data[bit [11:0]];    // {poison, bogus, payload} of a beat ahead of its response
    req_c             reqs[bit [11:0]];
    own_c             owns[int];
    int               race_cycles = 48;     // snoop sampled before an eviction left that the slice ordered after it
    int               evict_free_cycles = 64;
    int               post_fill_cycles = 64;
    longint           evict_data_expected[bit [11:0]];
    bit               window_miss_own[half_addr_t];
    bit               window_drop_store[half_addr_t];
    bit               windows_closed = 1'b1;

    // statistics
    int               rdowns;
    int               evictions;
    int               fwd_data;
    int               snoop_count;
    int               own_answered;
    int               worst_rsp;
    int               worst_data;

    function void fail(string text);
      if (errors == 0) begin
        first_error = text;
        first_error_cycle = cycle;
      end
      errors++;
      if (printed < 40) begin
        $display("ERROR cycle=%0d %s", cycle, text);
        printed++;
      end
    endfunction

    function half_c get(half_addr_t addr);
      if (!halves.exists(addr)) begin
        halves[addr] = new();
        halves[addr].addr = addr;
      end
      return halves[addr];
    endfunction

    // Host memory starts from a pattern of the address.
    function bit [511:0] host_line(half_addr_t addr);
      bit [511:0] line;
      if (hostmem.exists(addr))
        return hostmem[addr];
      for (int i = 0; i < 16; i++)
        line[32*i +: 32] = {addr[37:22] ^ 16'(i * 4099), addr[21:6]} ^ (32'h9E37_79B9 * (i + 1));
      return line;
    endfunction

    // The install has been written once every held snoop is answered, though the data beat may still be due.
    function bit installed_behind_snoop(half_c h);
      if (!h.install_deferred || h.held.size() == 0)
        return 0;
      foreach (h.held[i])
        if (!h.held[i].responded || !(h.held[i].next_state inside {STATE_E, STATE_M}))
          return 0;
      return 1;
    endfunction

    function bit owned(half_c h);
      return (h.state == STATE_E || h.state == STATE_M) && !h.evicting && !h.install_deferred && !h.live;
    endfunction

    function void apply(half_c h, store_c st);
      for (int i = 0; i < 64; i++)
        if (st.mask[i])
          h.image[8*i +: 8] = st.data[8*i +: 8];
      h.known |= st.mask;
    endfunction

    function void snapshot(half_c h, store_c st);
      snap_c sn = new();
      sn.cycle = cycle;
      sn.image = h.image;
      sn.known = h.known;
      sn.dirty = h.dirty;
      sn.store = st;
      h.history.push_back(sn);
      while (h.history.size() > 64)
        void'(h.history.pop_front());
    endfunction

    function void base_snapshot(half_c h);
      h.history.delete();
      snapshot(h, null);
    endfunction

    // STORES
    function void store(bit [43:0] addr, bit [255:0] data, bit [31:0] byte_en);
      store_c st;
      half_c  h;
      if (byte_en == 0)
        return;
      if (windows_closed || window_drop_store.exists(addr[43:6]))
        return;
      st = new();
      st.cycle = cycle;
      st.half = addr[43:6];
      st.data = addr[5] ? {data, 256'b0} : {256'b0, data};
      st.mask = addr[5] ? {byte_en, 32'b0} : {32'b0, byte_en};
      h = get(addr[43:6]);
      if (owned(h)) begin
        apply(h, st);
        h.state = STATE_M;
        h.dirty = 1'b1;
        snapshot(h, st);
      end else begin
        h.waiting.push_back(st);
      end
    endfunction

    // OWNERSHIP REQUESTS
    function void own_request(int id, half_addr_t addr, bit nodata);
      own_c o = new();
      half_c h = get(addr);
      if (owns.exists(id))
        fail($sformatf("bench reused own_req id %0d while it is pending", id));
      o.id = id;
      o.half = addr;
      o.cycle = cycle;
      if (windows_closed || window_miss_own.exists(addr)) begin
        o.expect_error = 1'b1;
        o.satisfied = cycle;
      end else if (owned(h) || installed_behind_snoop(h)) begin
        o.satisfied = cycle;
      end
      owns[id] = o;
      if (!o.expect_error)
        h.owners.push_back(o);
    endfunction

    function void own_response(int id, bit error);
      own_c  o;
      half_c h;
      if (!owns.exists(id)) begin
        fail($sformatf("own_rsp id %0d matches no pending ownership request", id));
        return;
      end
      o = owns[id];
      h = get(o.half);
      if (o.satisfied < 0 || o.satisfied >= cycle)
        fail($sformatf("own_rsp id %0d for %h before the grant and fill completed", id, {o.half, 6'b0}));
      if (error !== o.expect_error)
        fail($sformatf("own_rsp id %0d error %0d, expected %0d", id, error, o.expect_error));
      if (!o.expect_error) begin
        if (h.owners.size() == 0 || h.owners[0] != o)
          fail($sformatf("own_rsp id %0d answered out of acceptance order for %h", id, {o.half, 6'b0}));
        foreach (h.owners[i])
          if (h.owners[i] == o) begin
            h.owners.delete(i);
            break;
          end
      end
      owns.delete(id);
      own_answered++;
    endfunction

    // D2H REQUESTS
    function void d2h_request(bit [1:0] opcode, half_addr_t addr, bit [11:0] cqid);
      half_c h = get(addr);
      req_c  r = new();
      if (reqs.exists(cqid))
        fail($sformatf("CQID %h reused while its request is outstanding", cqid));
      r.cqid = cqid;
      r.opcode = opcode;
      r.half = addr;
      r.cycle = cycle;
      reqs[cqid] = r;
      if (opcode == D2H_RDOWN || opcode == D2H_RDOWN_NODATA) begin
        rdowns++;
        if (h.live)
          fail($sformatf("second RdOwn for half %h while CQID %h is live", {addr, 6'b0}, h.cqid));
        else if (h.evicting && !h.evict_pulled)
          fail($sformatf("RdOwn for half %h before the host completed its eviction", {addr, 6'b0}));
        else if (owned(h) && !h.evicting)
          fail($sformatf("RdOwn for half %h that is already owned", {addr, 6'b0}));
        else if (h.waiting.size() == 0 && h.owners.size() == 0 && h.evict_images.size() <= 1 && h.maybe_waiting.size() == 0)
          fail($sformatf("RdOwn for half %h with no store or ownership request waiting", {addr, 6'b0}));
        // With no other cause, the RdOwn shows that the undecided stores waited.
        if (h.waiting.size() == 0 && h.owners.size() == 0)
          foreach (h.maybe_waiting[i])
            h.waiting.push_back(h.maybe_waiting[i]);
        h.maybe_waiting.delete();
        // A held snoop's install takes the stores accepted before it and maybe a run of later ones, and the slice can
        // answer the snoop and then ask afresh before its data beat arrives. The check then waits for that beat.
        if (opcode == D2H_RDOWN_NODATA) begin
          h.nodata_asked = nodata_request_cycle(h);
          if (!(h.install_deferred && h.held.size() != 0))
            check_nodata(h);
        end
        h.live = 1'b1;
        h.cqid = cqid;
        h.nodata = (opcode == D2H_RDOWN_NODATA);
        h.got_go = 1'b0;
        h.got_data = 1'b0;
      end else begin
        evictions++;
        // An eviction after every held snoop was answered comes after the install, before the last snoop's data beat
        // may have arrived. The stores accepted after that snoop stay candidates of the eviction until a beat shows
        // which of them the install took.
        if (h.install_deferred && h.held.size() != 0) begin
          bit answered = 1;
          foreach (h.held[i])
            answered &= h.held[i].responded;
          while (answered && h.held.size() > 1)
            held_done(h.held[0], h, h.held[0].images.size() - 1, 0);
          if (answered && h.held.size() != 0)
            held_open(h.held[0], h);
        end
        if (h.live)
          fail($sformatf("eviction of half %h with a live RdOwn", {addr, 6'b0}));
        if ((h.state == STATE_I && !snoop_race(h)) || h.evicting || h.install_deferred) begin
          fail($sformatf("eviction of half %h in state %0d that the slice does not hold", {addr, 6'b0}, h.state));
          return;
        end
        start_eviction(h, opcode, cqid);
      end
    endfunction

    // The RdOwnNoData serves the oldest request that no install has satisfied yet.
    function longint nodata_request_cycle(half_c h);
      foreach (h.owners[i])
        if (h.owners[i].satisfied < 0)
          return h.owners[i].cycle;
      return h.owners.size() != 0 ? h.owners[0].cycle : -1;
    endfunction

    function void check_nodata(half_c h);
      foreach (h.waiting[i])
        if (h.waiting[i].cycle < h.nodata_asked) begin
          fail($sformatf("RdOwnNoData for half %h with an older partial store waiting", {h.addr, 6'b0}));
          break;
        end
      h.nodata_asked = -1;
    endfunction

    // A snoop sampled shortly before the eviction left may have met the line before or after the victim choice.
    function bit snoop_race(half_c h);
      return h.snoop_cycle >= 0 && cycle - h.snoop_cycle <= race_cycles && h.pre_state != STATE_I;
    endfunction

    // A store accepted before the eviction left may have waited behind a retried store, so it may be in the eviction
    // data or wait for a new RdOwn. Every store since the line was last installed or snooped is a candidate.
    function void start_eviction(half_c h, bit [1:0] opcode, bit [11:0] cqid);
      int first = 0;
      bit any_dirty = 0;
      h.evicting = 1'b1;
      h.evict_cqid = cqid;
      h.evict_state = h.state;
      h.evict_forwarded = 1'b0;
      h.evict_snooped = 1'b0;
      h.evict_pulled = 1'b0;
      h.evict_cycle = cycle;
      h.evict_images.delete();
      if (h.history.size() == 0)
        snapshot(h, null);
      for (int i = h.history.size() - 1; i >= 0; i--) begin
        first = i;
        if (h.history[i].store == null)
          break;
      end
      if (snoop_race(h)) begin
        snap_c pre = new();
        pre.image = h.pre_image;
        pre.known = h.pre_known;
        pre.dirty = h.pre_dirty;
        h.evict_images.push_back(pre);
        any_dirty = h.pre_dirty || h.pre_state == STATE_M;
        h.evict_snooped = 1'b1;
      end
      for (int i = first; i < h.history.size(); i++) begin
        h.evict_images.push_back(h.history[i]);
        any_dirty |= h.history[i].dirty;
      end
      if (opcode == D2H_DIRTY_EVICT && !any_dirty && h.state != STATE_M)
        fail($sformatf("DirtyEvict of clean half %h", {h.addr, 6'b0}));
      if (opcode == D2H_CLEAN_EVICT && h.evict_images[h.evict_images.size() - 1].dirty && h.evict_images[0].dirty)
        fail($sformatf("CleanEvict of dirty half %h", {h.addr, 6'b0}));
    endfunction

    // The data seen first settles which race stores the eviction took.
    function int match_image(snap_c images[$], bit [511:0] data);
      for (int i = images.size() - 1; i >= 0; i--) begin
        bit ok = 1;
        for (int b = 0; b < 64; b++)
          if (images[i].known[b] && images[i].image[8*b +: 8] != data[8*b +: 8])
            ok = 0;
        if (ok)
          return i;
      end
      return -1;
    endfunction

    function int match_oldest(snap_c images[$], bit [511:0] data);
      foreach (images[i]) begin
        bit ok = 1;
        for (int b = 0; b < 64; b++)
          if (images[i].known[b] && images[i].image[8*b +: 8] != data[8*b +: 8])
            ok = 0;
        if (ok)
          return i;
      end
      return -1;
    endfunction

    // Candidates older than the match that give the same bytes leave their stores undecided.
    function void settle_eviction(half_c h, int index);
      snap_c kept = h.evict_images[index];
      for (int i = index; i > 0; i--) begin
        bit same = 1;
        for (int b = 0; b < 64; b++)
          if (h.evict_images[i - 1].known[b] && h.evict_images[i - 1].image[8*b +: 8] != kept.image[8*b +: 8])
            same = 0;
        if (!same || h.evict_images[i].store == null)
          break;
        h.maybe_waiting.push_back(h.evict_images[i].store);
      end
      for (int i = index + 1; i < h.evict_images.size(); i++)
        if (h.evict_images[i].store != null)
          h.waiting.push_back(h.evict_images[i].store);
      h.image = kept.image;
      h.known = kept.known;
      h.dirty = kept.dirty;
      h.evict_images.delete();
      h.evict_images.push_back(kept);
      sort_waiting(h);
    endfunction

    function void sort_waiting(half_c h);
      h.waiting.sort(x) with (x.cycle);
    endfunction

    function bit snoop_data_owed(half_c h);
      if (h.open_snoop != null)
        return 1;
      foreach (snoops[u])
        if (snoops[u].half == h.addr && snoops[u].during_evict)
          return 1;
      return 0;
    endfunction

    // Data still owed by a snoop of the eviction settles the race stores later, on its arrival.
    function void finish_eviction(half_c h);
      if (h.evict_images.size() > 1 && !snoop_data_owed(h))
        settle_eviction(h, 0);
      h.evict_done_cycle = cycle;
      h.done_state = h.evict_state;
      h.done_dirty = h.dirty;
      h.done_images = h.evict_images;
      h.evicting = 1'b0;
      h.state = STATE_I;
      h.dirty = 1'b0;
      h.history.delete();
      reqs.delete(h.evict_cqid);
    endfunction

    // H2D RESPONSES AND DATA, AS THE SLICE SAMPLES THEM
    function void host_response(bit [1:0] opcode, bit [1:0] state, bit [11:0] cqid);
      req_c  r;
      half_c h;
      if (!reqs.exists(cqid))
        return;
      r = reqs[cqid];
      h = get(r.half);
      if (opcode == H2D_GO) begin
        h.got_go = 1'b1;
        h.go_state = state;
        h.go_cycle = cycle;
        if (h.nodata || h.got_data || state == STATE_I)
          fill_complete(h);
      end else if (opcode == H2D_GO_WRITEPULL) begin
        evict_data_expected[cqid] = cycle;
        if (h.evicting && h.evict_cqid == cqid)
          h.evict_pulled = 1'b1;
      end else if (opcode == H2D_GO_WRITEPULL_DROP) begin
        if (h.evicting && h.evict_cqid == cqid)
          finish_eviction(h);
      end
    endfunction

    function void host_data(bit [11:0] cqid, bit [511:0] payload, bit poison);
      req_c  r;
      half_c h;
      if (!reqs.exists(cqid) || reqs[cqid].opcode != D2H_RDOWN)
        return;
      r = reqs[cqid];
      h = get(r.half);
      // A RdOwn takes one beat, and any other is dropped by the slice.
      if (h.got_data)
        return;
      h.got_data = 1'b1;
      h.fill = payload;
      h.fill_poison = poison;
      if (h.got_go)
        fill_complete(h);
    endfunction

    function void fill_complete(half_c h);
      bit error = h.fill_poison && !h.nodata;
      reqs.delete(h.cqid);
      h.live = 1'b0;
      h.fill_cycle = cycle;
      if (h.go_state == STATE_I || h.go_state == STATE_S) begin
        h.state = STATE_I;
        h.dirty = 1'b0;
        base_snapshot(h);
        h.waiting.delete();
        foreach (h.owners[i])
          if (h.owners[i].satisfied < 0) begin
            h.owners[i].satisfied = cycle;
            h.owners[i].expect_error = 1'b1;
          end
        return;
      end
      foreach (h.owners[i])
        if (h.owners[i].satisfied < 0) begin
          h.owners[i].satisfied = cycle;
          h.owners[i].expect_error = error;
        end
      if (h.held.size() != 0)
        h.install_deferred = 1'b1;
      else
        install(h, h.go_state, 0);
    endfunction

    function void install(half_c h, bit [1:0] state, bit keep_image);
      if (!keep_image) begin
        h.image = h.nodata ? '0 : h.fill;
        h.known = h.nodata ? '0 : '1;
        h.poisoned = h.fill_poison && !h.nodata;
        h.dirty = 1'b0;
      end
      h.state = state;
      foreach (h.owners[i])
        if (h.owners[i].satisfied < 0) begin
          h.owners[i].satisfied = cycle;
          h.owners[i].expect_error = h.poisoned;
        end
      base_snapshot(h);
      while (h.waiting.size() != 0) begin
        store_c st = h.waiting.pop_front();
        apply(h, st);
        h.state = STATE_M;
        h.dirty = 1'b1;
        snapshot(h, st);
      end
    endfunction

    // SNOOPS
    function void snoop(bit [11:0] uqid, bit [1:0] opcode, half_addr_t addr);
      snoop_c s = new();
      half_c  h = get(addr);
      snoop_count++;
      if (snoops.exists(uqid))
        fail($sformatf("bench reused UQID %h", uqid));
      s.uqid = uqid;
      s.opcode = (opcode == 2'd3) ? SNP_CUR : opcode;
      s.half = addr;
      s.cycle = cycle;
      s.before_go = h.live && !(h.got_go && cycle >= h.go_cycle);
      snoops[uqid] = s;
      if ((h.live && h.got_go && cycle >= h.go_cycle) || h.install_deferred) begin
        s.held = 1'b1;
        h.held.push_back(s);
        return;
      end
      decide(s, h);
    endfunction

    function void allow_table(snoop_c s, bit [1:0] state, bit dirty, bit data_ok);
      s.allowed = '0;
      case (state)
        STATE_I: begin
          s.allowed[RSP_I_HIT_I] = 1'b1;
          s.next_state = STATE_I;
        end
        default: begin
          if (!(state == STATE_M && dirty))
            case (s.opcode)
              SNP_DATA: s.allowed[RSP_S_HIT_SE] = 1'b1;
              SNP_INV:  s.allowed[RSP_I_HIT_SE] = 1'b1;
              default:  s.allowed[RSP_V_HIT_V]  = 1'b1;
            endcase
          if (state == STATE_M && data_ok)
            case (s.opcode)
              SNP_DATA: s.allowed[RSP_S_FWD_M] = 1'b1;
              SNP_INV:  s.allowed[RSP_I_FWD_M] = 1'b1;
              default:  s.allowed[RSP_V_FWD_V] = 1'b1;
            endcase
          case (s.opcode)
            SNP_DATA: s.next_state = STATE_S;
            SNP_INV:  s.next_state = STATE_I;
            default:  s.next_state = state;
          endcase
        end
      endcase
    endfunction

    // The order of a snoop and the end of an eviction is not stated, so shortly after the end either answer is taken.
    function void decide(snoop_c s, half_c h);
      bit [1:0] state = h.evicting ? h.evict_state : h.state;
      allow_table(s, state, h.dirty, 1'b1);
      if (!h.evicting && h.state == STATE_I && h.evict_done_cycle >= 0 && cycle - h.evict_done_cycle <= evict_free_cycles) begin
        bit [7:0] keep = s.allowed;
        allow_table(s, h.done_state, h.done_dirty, 1'b1);
        s.allowed |= keep;
        s.next_state = STATE_I;
        foreach (h.done_images[i])
          s.images.push_back(h.done_images[i]);
        s.poison = h.poisoned;
        return;
      end
      if (h.evicting) begin
        // A race store may have waited for new ownership, so the answer of the line without it is also taken.
        if (h.evict_images.size() > 1) begin
          bit [7:0] keep = s.allowed;
          allow_table(s, state, h.evict_images[0].dirty, 1'b1);
          s.allowed |= keep;
        end
        s.during_evict = 1'b1;
        foreach (h.evict_images[i])
          s.images.push_back(h.evict_images[i]);
        h.evict_snooped = 1'b1;
        h.evict_state = s.next_state;
      end else begin
        snap_c sn = new();
        sn.image = h.image;
        sn.known = h.known;
        sn.dirty = h.dirty;
        s.images.push_back(sn);
        h.snoop_cycle = cycle;
        h.pre_state = h.state;
        h.pre_dirty = h.dirty;
        h.pre_image = h.image;
        h.pre_known = h.known;
        s.post_fill = h.fill_cycle >= 0 && cycle - h.fill_cycle <= post_fill_cycles && h.go_cycle <= cycle &&
                      (h.state == STATE_E || h.state == STATE_M);
        after_snoop(h, s.next_state);
        s.later_from = h.history.size();
      end
      s.poison = h.poisoned;
    endfunction

    // A snoop held by the slice until its install may also carry an oldest-first run of stores accepted after it.
    function void add_later_stores(snoop_c s, half_c h);
      bit [7:0] keep = s.allowed;
      snap_c    last = s.images[0];
      bit       any = 0;
      if (s.opcode == SNP_CUR) begin
        for (int i = s.later_from; i < h.history.size(); i++)
          if (h.history[i].store != null && h.history[i].store.cycle > s.cycle) begin
            s.images.push_back(h.history[i]);
            any = 1;
          end
      end else begin
        foreach (h.waiting[i])
          if (h.waiting[i].cycle > s.cycle) begin
            snap_c merged = new();
            merged.image = last.image;
            merged.known = last.known | h.waiting[i].mask;
            for (int b = 0; b < 64; b++)
              if (h.waiting[i].mask[b])
                merged.image[8*b +: 8] = h.waiting[i].data[8*b +: 8];
            merged.dirty = 1'b1;
            merged.store = h.waiting[i];
            s.images.push_back(merged);
            last = merged;
            any = 1;
          end
      end
      if (any) begin
        allow_table(s, STATE_M, 1'b1, 1'b1);
        s.allowed |= keep;
      end
    endfunction

    // Stores that the data shows the snoop took no longer wait for ownership. Where several candidates give the data's
    // bytes, the stores between the oldest and the newest of them stay undecided until a RdOwn shows that they waited.
    function void take_later_stores(snoop_c s, half_c h, int index, int oldest);
      if (s.opcode == SNP_CUR || index == 0)
        return;
      for (int k = 1; k <= index; k++)
        foreach (h.waiting[i])
          if (h.waiting[i] == s.images[k].store) begin
            if (k > oldest)
              h.maybe_waiting.push_back(h.waiting[i]);
            h.waiting.delete(i);
            break;
          end
      if (h.state == STATE_S) begin
        h.image = s.images[index].image;
        h.known = s.images[index].known;
        base_snapshot(h);
      end
    endfunction

    function void after_snoop(half_c h, bit [1:0] next);
      h.state = next;
      if (next == STATE_S || next == STATE_I)
        h.dirty = 1'b0;
      base_snapshot(h);
    endfunction

    // A held snoop sees the fill with every waiting store accepted before it, and maybe an oldest-first run of later ones.
    function void decide_held(snoop_c s, half_c h);
      snap_c    base = new();
      bit       any_before = 0;
      bit       any_after = 0;
      bit [7:0] keep;
      base.image = h.nodata ? '0 : h.fill;
      base.known = h.nodata ? '0 : '1;
      foreach (h.waiting[i])
        if (h.waiting[i].cycle <= s.cycle) begin
          for (int b = 0; b < 64; b++)
            if (h.waiting[i].mask[b])
              base.image[8*b +: 8] = h.waiting[i].data[8*b +: 8];
          base.known |= h.waiting[i].mask;
          any_before = 1;
        end else begin
          any_after = 1;
        end
      base.dirty = any_before;
      if (any_before)
        allow_table(s, STATE_M, 1'b1, 1'b1);
      else
        allow_table(s, h.go_state, 1'b0, 1'b1);
      if (any_after) begin
        keep = s.allowed;
        allow_table(s, STATE_M, 1'b1, 1'b1);
        s.allowed |= keep;
      end
      s.images.push_back(base);
      foreach (h.waiting[i])
        if (h.waiting[i].cycle > s.cycle) begin
          snap_c merged = new();
          snap_c last = s.images[s.images.size() - 1];
          merged.image = last.image;
          merged.known = last.known | h.waiting[i].mask;
          for (int b = 0; b < 64; b++)
            if (h.waiting[i].mask[b])
              merged.image[8*b +: 8] = h.waiting[i].data[8*b +: 8];
          merged.dirty = 1'b1;
          merged.store = h.waiting[i];
          s.images.push_back(merged);
        end
      s.poison = h.fill_poison && !h.nodata;
    endfunction

    function bit later_candidate(snoop_c s, store_c st, int first, int last);
      for (int k = first; k <= last && k < s.images.size(); k++)
        if (s.images[k].store == st)
          return 1;
      return 0;
    endfunction

    // The install takes every store accepted before the snoop and the run of later ones that the data holds. A later
    // store whose bytes the data cannot tell apart (images oldest to index) waits or not as a RdOwn later shows.
    function void held_done(snoop_c s, half_c h, int index, int oldest);
      bit [1:0] next;
      foreach (h.held[i])
        if (h.held[i] == s) begin
          h.held.delete(i);
          break;
        end
      if (!h.install_deferred)
        return;
      if (s.opcode == SNP_CUR)
        oldest = index;
      h.image = s.images[index].image;
      h.known = s.images[index].known;
      h.poisoned = s.poison;
      for (int i = 0; i < h.waiting.size(); i++) begin
        store_c st = h.waiting[i];
        if (st.cycle <= s.cycle || later_candidate(s, st, 1, oldest)) begin
          h.waiting.delete(i);
          i--;
        end else if (later_candidate(s, st, oldest + 1, index)) begin
          h.maybe_waiting.push_back(st);
          h.waiting.delete(i);
          i--;
        end
      end
      h.install_deferred = (h.held.size() != 0);
      if (!h.install_deferred && h.nodata_asked >= 0)
        check_nodata(h);
      next = s.next_state;
      if (s.opcode == SNP_CUR)
        next = s.images[index].dirty ? STATE_M : h.go_state;
      h.dirty = s.images[index].dirty && next == STATE_M;
      if (next == STATE_E || next == STATE_M)
        install(h, next, 1);
      else begin
        h.state = next;
        h.dirty = 1'b0;
        base_snapshot(h);
      end
    endfunction

    // An eviction can leave after a held SnpData or SnpInv was answered and before its data beat. The install then
    // takes the stores accepted before the snoop, and each later store of the snoop's candidates becomes a race store
    // of the history, which the first beat of the snoop or of the eviction settles.
    function void held_open(snoop_c s, half_c h);
      if (s.opcode == SNP_CUR || s.images.size() == 1) begin
        held_done(s, h, s.images.size() - 1, s.images.size() - 1);
        return;
      end
      foreach (h.held[i])
        if (h.held[i] == s) begin
          h.held.delete(i);
          break;
        end
      h.image = s.images[0].image;
      h.known = s.images[0].known;
      h.poisoned = s.poison;
      for (int i = 0; i < h.waiting.size(); i++)
        if (h.waiting[i].cycle <= s.cycle || later_candidate(s, h.waiting[i], 1, s.images.size() - 1)) begin
          h.waiting.delete(i);
          i--;
        end
      h.install_deferred = (h.held.size() != 0);
      if (!h.install_deferred && h.nodata_asked >= 0)
        check_nodata(h);
      h.state = s.next_state;
      h.dirty = 1'b0;
      base_snapshot(h);
      for (int k = 1; k < s.images.size(); k++) begin
        h.image = s.images[k].image;
        h.known = s.images[k].known;
        snapshot(h, s.images[k].store);
      end
      h.open_snoop = s;
    endfunction

    // The snoop's beat settles the eviction's candidates, unless the eviction data has settled them already.
    function void settle_open(snoop_c s, half_c h, int index);
      int first = -1;
      h.open_snoop = null;
      if (h.evict_images.size() <= 1)
        return;
      foreach (h.evict_images[i])
        if (h.evict_images[i].store == s.images[1].store) begin
          first = i;
          break;
        end
      if (first < 1)
        return;
      settle_eviction(h, first - 1 + index);
    endfunction

    function void snoop_response(bit [2:0] opcode, bit [11:0] uqid);
      snoop_c s;
      half_c  h;
      bit     forward;
      if (!snoops.exists(uqid) || snoops[uqid].responded) begin
        fail($sformatf("d2h_rsp UQID %h matches no outstanding snoop", uqid));
        return;
      end
      s = snoops[uqid];
      h = get(s.half);
      s.responded = 1'b1;
      s.rsp_cycle = cycle;
      if (s.held) begin
        if (h.live) begin
          fail($sformatf("snoop UQID %h to %h answered before the half was installed (opcode %0d)", uqid, {s.half, 6'b0}, opcode));
          foreach (h.held[i])
            if (h.held[i] == s) begin
              h.held.delete(i);
              break;
            end
          snoops.delete(uqid);
          return;
        end
        decide_held(s, h);
        foreach (h.owners[i])
          if (h.owners[i].satisfied < 0) begin
            h.owners[i].satisfied = cycle;
            h.owners[i].expect_error = s.poison;
          end
      end
      if (s.post_fill)
        add_later_stores(s, h);
      if (opcode > 3'd6 || !s.allowed[opcode]) begin
        fail($sformatf("snoop UQID %h op %0d to %h answered %0d, allowed mask %b", uqid, s.opcode, {s.half, 6'b0}, opcode, s.allowed));
      end
      forward = (opcode == RSP_I_FWD_M || opcode == RSP_S_FWD_M || opcode == RSP_V_FWD_V);
      // SnpCur leaves the line in M, so its forward does not make the eviction data redundant and bogus is free. A
      // snoop sampled in the cycle before the eviction request is answered from the eviction entry too.
      if ((s.during_evict || (h.evicting && s.cycle == h.evict_cycle - 1)) && h.evicting && forward && s.opcode != SNP_CUR)
        h.evict_forwarded = 1'b1;
      if (forward) begin
        s.expect_data = 1'b1;
        data_due[uqid] = s;
        if (early_data.exists(uqid)) begin
          bit [513:0] beat = early_data[uqid];
          early_data.delete(uqid);
          d2h_data(uqid, 1'b1, beat[511:0], beat[513], beat[512]);
        end
      end else begin
        if (early_data.exists(uqid)) begin
          fail($sformatf("snoop data UQID %h ahead of a data-less response", uqid));
          early_data.delete(uqid);
        end
        if (s.held)
          held_done(s, h, 0, 0);
        else if (s.during_evict && h.evict_images.size() > 1)
          settle_eviction(h, 0);
        snoops.delete(uqid);
      end
    endfunction

    // D2H DATA
    function void d2h_data(bit [11:0] id, bit snoop_data, bit [511:0] payload, bit poison, bit bogus);
      if (snoop_data) begin
        snoop_c s;
        half_c  h;
        int     index;
        int     oldest;
        if (!data_due.exists(id)) begin
          if (snoops.exists(id) && !snoops[id].responded && !early_data.exists(id))
            early_data[id] = {poison, bogus, payload};
          else
            fail($sformatf("snoop data UQID %h without a forwarding response", id));
          return;
        end
        s = data_due[id];
        h = get(s.half);
        data_due.delete(id);
        snoops.delete(id);
        fwd_data++;
        if (bogus)
          fail($sformatf("snoop data UQID %h has bogus set", id));
        if (poison !== s.poison)
          fail($sformatf("snoop data UQID %h poison %0d, expected %0d", id, poison, s.poison));
        // Poisoned data shows none of the later stores, so all of them stay undecided.
        index = s.poison ? s.images.size() - 1 : match_image(s.images, payload);
        oldest = s.poison ? 0 : match_oldest(s.images, payload);
        if (index < 0) begin
          fail($sformatf("snoop data UQID %h for %h differs from the model: %s", id, {s.half, 6'b0}, diff_text(s.images[s.images.size() - 1], payload)));
          index = s.images.size() - 1;
          oldest = index;
        end
        if (h.open_snoop == s)
          settle_open(s, h, index);
        else if (s.held)
          held_done(s, h, index, oldest);
        else if (s.during_evict && h.evict_images.size() > 1)
          settle_eviction(h, index);
        else if (s.post_fill)
          take_later_stores(s, h, index, oldest);
        if (!poison)
          hostmem[s.half] = payload;
      end else begin
        req_c  r;
        half_c h;
        int    index;
        if (!reqs.exists(id) || !evict_data_expected.exists(id)) begin
          fail($sformatf("eviction data CQID %h without GO_WritePull", id));
          return;
        end
        evict_data_expected.delete(id);
        r = reqs[id];
        h = get(r.half);
        if (!h.evicting || h.evict_cqid != id) begin
          fail($sformatf("eviction data CQID %h for a half not being evicted", id));
          return;
        end
        if (h.evict_forwarded && !bogus)
          fail($sformatf("eviction data CQID %h of %h after a snoop forward lacks bogus", id, {h.addr, 6'b0}));
        if (!h.evict_snooped && bogus)
          fail($sformatf("eviction data CQID %h of %h has bogus set with no snoop", id, {h.addr, 6'b0}));
        if (bogus && !snoop_data_owed(h) && h.evict_images.size() > 1)
          settle_eviction(h, h.evict_images.size() - 1);
        if (!bogus) begin
          index = match_image(h.evict_images, payload);
          if (index < 0) begin
            fail($sformatf("eviction data CQID %h for %h differs from the model: %s", id, {h.addr, 6'b0}, diff_text(h.evict_images[h.evict_images.size() - 1], payload)));
            index = 0;
          end
          settle_eviction(h, index);
          if (!poison)
            hostmem[h.addr] = payload;
        end
        finish_eviction(h);
      end
    endfunction

    function string diff_text(snap_c expected, bit [511:0] seen);
      for (int b = 0; b < 64; b++)
        if (expected.known[b] && expected.image[8*b +: 8] != seen[8*b +: 8])
          return $sformatf("byte %0d expected %h seen %h", b, expected.image[8*b +: 8], seen[8*b +: 8]);
      return "no byte differs";
    endfunction

    // RESET
    function void core_reset();
      windows_closed = 1'b1;
      halves.delete();
      snoops.delete();
      data_due.delete();
      early_data.delete();
      reqs.delete();
      owns.delete();
      evict_data_expected.delete();
      l2.owed.delete();
    endfunction

    // END OF RUN
    function void final_check(bit check_l2);
      foreach (halves[a]) begin
        half_c h = halves[a];
        if (h.waiting.size() != 0)
          fail($sformatf("half %h still has %0d stores that never got ownership", {a, 6'b0}, h.waiting.size()));
        if (h.live)
          fail($sformatf("half %h still has a live RdOwn", {a, 6'b0}));
        if (h.evicting)
          fail($sformatf("half %h eviction never completed", {a, 6'b0}));
        if (h.install_deferred || h.held.size() != 0)
          fail($sformatf("half %h has a snoop never answered after its grant", {a, 6'b0}));
        if (check_l2 && !h.poisoned && (h.state == STATE_S || h.state == STATE_E || h.state == STATE_M))
          for (int sector = 0; sector < 2; sector++) begin
            bit         rpoison;
            bit [255:0] l2_data = l2.read({a, sector[0]}, rpoison);
            for (int b = 0; b < 32; b++)
              if (h.known[32*sector + b] && l2_data[8*b +: 8] != h.image[256*sector + 8*b +: 8]) begin
                fail($sformatf("L2 sector %h byte %0d holds %h, model %h", {a, sector[0], 5'b0}, b, l2_data[8*b +: 8], h.image[256*sector + 8*b +: 8]));
                break;
              end
          end
      end
      foreach (snoops[u])
        fail($sformatf("snoop UQID %h to %h never answered", u, {snoops[u].half, 6'b0}));
      foreach (owns[i])
        fail($sformatf("own_req id %0d to %h never answered", i, {owns[i].half, 6'b0}));
    endfunction
  endclass

endpackage
