// Shared widths, opcodes and sizes of the sector agent slice.
package sector_agent_pkg;

  // ADDRESS FIELDS
  localparam int ADDR_BITS      = 44;
  localparam int TAG_BITS       = 25;   // address [43:19]
  localparam int SET_BITS       = 8;    // address [18:11]
  localparam int WAYS           = 8;
  localparam int TAG_WORD_BITS  = 34;   // tag, parity, two host states, four dirty bits

  // HOST-LINE STATES
  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;

  // H2D REQUEST (SNOOP) OPCODES
  localparam logic [1:0] SNP_DATA = 2'd0;
  localparam logic [1:0] SNP_INV  = 2'd1;
  localparam logic [1:0] SNP_CUR  = 2'd2;

  // H2D RESPONSE OPCODES
  localparam logic [1:0] H2D_GO                = 2'd0;
  localparam logic [1:0] H2D_GO_WRITEPULL      = 2'd1;
  localparam logic [1:0] H2D_GO_WRITEPULL_DROP = 2'd2;

  // D2H REQUEST OPCODES
  localparam logic [1:0] D2H_RDOWN        = 2'd0;
  localparam logic [1:0] D2H_RDOWN_NODATA = 2'd1;
  localparam logic [1:0] D2H_CLEAN_EVICT  = 2'd2;
  localparam logic [1:0] D2H_DIRTY_EVICT  = 2'd3;

  // D2H RESPONSE OPCODES
  localparam logic [2:0] RSP_I_HIT_I  = 3'd0;
  localparam logic [2:0] RSP_I_HIT_SE = 3'd1;
  localparam logic [2:0] RSP_S_HIT_SE = 3'd2;
  localparam logic [2:0] RSP_V_HIT_V  = 3'd3;
  localparam logic [2:0] RSP_I_FWD_M  = 3'd4;
  localparam logic [2:0] RSP_S_FWD_M  = 3'd5;
  localparam logic [2:0] RSP_V_FWD_V  = 3'd6;

  // QUEUES AND CREDITS
  localparam int H2D_REQ_DEPTH    = 4;  // credits the host starts with on each H2D channel
  localparam int H2D_RSP_DEPTH    = 4;
  localparam int H2D_DATA_DEPTH   = 4;
  localparam int D2H_REQ_CREDITS  = 8;  // credits the slice starts with on each D2H channel
  localparam int D2H_RSP_CREDITS  = 8;
  localparam int D2H_DATA_CREDITS = 8;

  // DEVICE SIDE
  localparam int OWN_ID_BITS  = 8;
  localparam int L2_TAG_BITS  = 4;      // outstanding L2 reads
  localparam int ID_BITS      = 12;     // UQID and CQID

  // MERGE BUFFER
  localparam int MERGE_ENTRIES     = 64;
  localparam int MERGE_WAIT_CAP    = 48;

  // ERROR EVENTS (one-cycle strobes into the window table's error log)
  localparam int ERR_EVENTS          = 8;
  localparam int ERR_STORE_WINDOW    = 0;  // store outside every writable window, dropped
  localparam int ERR_OWN_WINDOW      = 1;  // ownership request outside every window
  localparam int ERR_STALE_ID        = 2;  // H2D response or data with a stale generation, dropped
  localparam int ERR_MERGE_PARITY    = 3;  // merge-byte parity error on a drain or snoop read
  localparam int ERR_POISON_FILL     = 4;  // poisoned fill from the host
  localparam int ERR_UNEXPECTED      = 5;  // reserved opcode or a message no state expects
  localparam int ERR_L2_POISON       = 6;  // poisoned L2 return
  localparam int ERR_TAG_PARITY      = 7;  // tag parity error

  // SCAN
  localparam int SCAN_CHAINS = 17;      // 16 core chains, then one APB chain

endpackage
