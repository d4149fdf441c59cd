// Records passed between the units of the slice core.
package sector_core_pkg;

  // REQUEST KINDS IN THE BANK PIPELINE
  localparam logic [1:0] KIND_STORE   = 2'd0;
  localparam logic [1:0] KIND_OWN     = 2'd1;
  localparam logic [1:0] KIND_SNOOP   = 2'd2;
  localparam logic [1:0] KIND_INSTALL = 2'd3;

  // MERGE BUFFER OPERATIONS FROM B2
  localparam logic [2:0] MERGE_STORE      = 3'd0;   // half owned: merge or allocate
  localparam logic [2:0] MERGE_STORE_WAIT = 3'd1;   // half not owned: merge or allocate waiting
  localparam logic [2:0] MERGE_SNOOP_KEEP = 3'd2;   // hit entries leave the match and drain
  localparam logic [2:0] MERGE_SNOOP_DROP = 3'd3;   // hit entries are freed
  localparam logic [2:0] MERGE_INSTALL    = 3'd4;   // waiting entries of the half become owned
  localparam logic [2:0] MERGE_REFUSE     = 3'd5;   // waiting entries of the half are freed
  localparam logic [2:0] MERGE_STORE_EVICT = 3'd6;  // store to an evicted owned half: new entry, drained at once

  // An unsent eviction of an owned half waits while a store to the half is on its way to B2. The
  // compare uses address [21:6] only, so a store to another line can hold it a little longer.
  localparam int HOLD_TOP = 21;

  // L2 ACCESS KINDS
  localparam logic [1:0] ACCESS_READ       = 2'd0;
  localparam logic [1:0] ACCESS_DRAIN      = 2'd1;
  localparam logic [1:0] ACCESS_FILL       = 2'd2;
  localparam logic [1:0] ACCESS_INVALIDATE = 2'd3;

  // STORE DATA POOL
  // Store bytes and enables wait in a pool shared by both banks. The queues, the pipelines and the
  // retry lists carry only the slot, and B3 reads the slot once.
  localparam int STORE_POOL_ENTRIES = 8;
  localparam int POOL_BITS          = $clog2(STORE_POOL_ENTRIES);

  typedef struct packed {
    logic         is_own;
    logic         nodata;
    logic [7:0]   own_id;
    logic [5:0]   seq;          // bank store count at acceptance
    logic [43:5]  addr;
    logic [POOL_BITS-1:0] slot;
    logic         no_bytes;
    logic         full;         // all 32 bytes enabled
  } store_record_t;

  typedef struct packed {
    logic [1:0]   opcode;
    logic [43:6]  addr;
    logic [11:0]  uqid;
    logic [5:0]   stores_before;     // bank store count when sampled
    logic         tracked;      // a live ownership entry existed for the half
    logic         after_go;     // and its GO had arrived
    logic         evict_after;  // an eviction of the half had reached the host before the snoop
    logic [7:0]   arrival;      // bank snoop count before this snoop
    logic [11:0]  tracked_cqid;
  } snoop_record_t;

  typedef struct packed {
    logic [11:0]  cqid;
    logic [43:6]  addr;
    logic [2:0]   way;
    logic [1:0]   state;        // granted state
    logic         refused;
    logic         poison;
  } install_record_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic         from_retry;
    logic         second;       // the second retry entry, picked past the retry head
    logic         passed;       // queued request picked past the retry list, removed when it completes
    logic [2:0]   pass_slot;
    logic [43:5]  addr;
    logic [1:0]   opcode;
    logic [11:0]  id;           // UQID of a snoop, CQID of an install
    logic         evict_after;
    logic [7:0]   arrival;
    logic [7:0]   own_id;
    logic         nodata;
    logic [5:0]   seq;
    logic [2:0]   way;          // install way
    logic [1:0]   state;        // granted state of an install
    logic         refused;
    logic         poison;
    logic [POOL_BITS-1:0] slot;
    logic         no_bytes;
    logic         full;
  } pipe_request_t;

  typedef struct packed {
    logic         own_hit;      // live ownership entry for the half
    logic [11:0]  own_cqid;
    logic         own_filled;   // and its fill has entered the L2 queue
    logic         evict_hit;    // live eviction entry for the half
    logic [11:0]  evict_cqid;
    logic [1:0]   evict_state;
    logic         evict_dirty;
    logic         evict_open;   // and its request has not left
    logic         evict_done;   // live eviction entry of the half that the host has finished
    logic [5:0]   done_entry;   // and its index
  } tracker_lookup_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic [43:5]  addr;
    logic [5:0]   source;       // merge entry or read tag
  } access_t;

  // Tag word with its odd tag parity
  function automatic logic [33:0] make_word(input logic [24:0] tag, input logic [1:0] state0,
                                            input logic [1:0] state1, input logic [3:0] dirty);
    return {dirty, state1, state0, ~^tag, tag};
  endfunction

endpackage
