// Host-coherence sector agent slice: tags, merge buffer, snoops and ownership for one L2 slice.
module sector_agent
  import sector_agent_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  // H2D REQUEST (SNOOPS)
  input  logic                 h2d_req_valid,
  input  logic [1:0]           h2d_req_opcode,
  input  logic [43:6]          h2d_req_addr,
  input  logic [11:0]          h2d_req_uqid,
  output logic                 h2d_req_credit,

  // H2D RESPONSE
  input  logic                 h2d_rsp_valid,
  input  logic [1:0]           h2d_rsp_opcode,
  input  logic [1:0]           h2d_rsp_state,
  input  logic [11:0]          h2d_rsp_cqid,
  output logic                 h2d_rsp_credit,

  // H2D DATA
  input  logic                 h2d_data_valid,
  input  logic [11:0]          h2d_data_cqid,
  input  logic [511:0]         h2d_data_payload,
  input  logic                 h2d_data_poison,
  output logic                 h2d_data_credit,

  // D2H REQUEST
  output logic                 d2h_req_valid,
  output logic [1:0]           d2h_req_opcode,
  output logic [43:6]          d2h_req_addr,
  output logic [11:0]          d2h_req_cqid,
  input  logic                 d2h_req_credit,

  // D2H RESPONSE
  output logic                 d2h_rsp_valid,
  output logic [2:0]           d2h_rsp_opcode,
  output logic [11:0]          d2h_rsp_uqid,
  input  logic                 d2h_rsp_credit,

  // D2H DATA
  output logic                 d2h_data_valid,
  output logic [11:0]          d2h_data_id,
  output logic                 d2h_data_snoop,     // id is a UQID, else a CQID
  output logic [511:0]         d2h_data_payload,
  output logic                 d2h_data_poison,
  output logic                 d2h_data_bogus,
  input  logic                 d2h_data_credit,

  // STORES
  input  logic                 st_valid,
  output logic                 st_ready,
  input  logic [43:0]          st_addr,
  input  logic [255:0]         st_data,
  input  logic [31:0]          st_byte_en,

  // OWNERSHIP REQUESTS
  input  logic                 own_req_valid,
  output logic                 own_req_ready,
  input  logic [43:6]          own_req_addr,
  input  logic [7:0]           own_req_id,
  input  logic                 own_req_nodata,
  output logic                 own_rsp_valid,
  output logic [7:0]           own_rsp_id,
  output logic                 own_rsp_error,

  // L2 WRITE AND INVALIDATE
  output logic                 l2_write_valid,
  input  logic                 l2_write_ready,
  output logic                 l2_write_invalidate,
  output logic [43:5]          l2_write_addr,
  output logic [255:0]         l2_write_data,
  output logic [31:0]          l2_write_mask,
  output logic                 l2_write_poison,

  // L2 READ
  output logic                 l2_read_valid,
  input  logic                 l2_read_ready,
  output logic [43:5]          l2_read_addr,
  output logic [3:0]           l2_read_tag,

  // L2 RETURN
  input  logic                 l2_return_valid,
  input  logic [3:0]           l2_return_tag,
  input  logic [255:0]         l2_return_data,
  input  logic                 l2_return_poison,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // SCAN
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [16:0]          scan_in,
  output logic [16:0]          scan_out
);

endmodule
