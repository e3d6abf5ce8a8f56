// =============================================================================
// sgdma_slice.sv
// Hardened slice: two drive ports, frame buffers, tracker
// =============================================================================

module sgdma_slice #(
    parameter int TRACKER_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    // Scan and MBIST
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic        mbist_start,
    output logic        mbist_done,
    output logic        mbist_fail,

    // Drive port 0 inbound
    input  logic        dp0_rx_valid,
    output logic        dp0_rx_ready,
    input  logic [63:0] dp0_rx_data,
    input  logic        dp0_rx_last,
    input  logic [7:0]  dp0_rx_tag,
    input  logic [31:0] dp0_rx_offset,
    input  logic [10:0] dp0_rx_length,

    // Drive port 0 outbound
    output logic        dp0_tx_valid,
    input  logic        dp0_tx_ready,
    output logic [63:0] dp0_tx_data,
    output logic        dp0_tx_last,
    output logic [7:0]  dp0_tx_tag,
    output logic [31:0] dp0_tx_offset,
    output logic [10:0] dp0_tx_length,
    output logic        dp0_tx_error,

    // Drive port 0 transfer requests
    input  logic        dp0_xfer_valid,
    output logic        dp0_xfer_ready,
    input  logic [7:0]  dp0_xfer_tag,
    input  logic [31:0] dp0_xfer_offset,
    input  logic [31:0] dp0_xfer_length,
    output logic        dp0_xdone_valid,
    output logic [7:0]  dp0_xdone_tag,
    output logic        dp0_xdone_error,

    // Drive port 1 inbound
    input  logic        dp1_rx_valid,
    output logic        dp1_rx_ready,
    input  logic [63:0] dp1_rx_data,
    input  logic        dp1_rx_last,
    input  logic [7:0]  dp1_rx_tag,
    input  logic [31:0] dp1_rx_offset,
    input  logic [10:0] dp1_rx_length,

    // Drive port 1 outbound
    output logic        dp1_tx_valid,
    input  logic        dp1_tx_ready,
    output logic [63:0] dp1_tx_data,
    output logic        dp1_tx_last,
    output logic [7:0]  dp1_tx_tag,
    output logic [31:0] dp1_tx_offset,
    output logic [10:0] dp1_tx_length,
    output logic        dp1_tx_error,

    // Drive port 1 transfer requests
    input  logic        dp1_xfer_valid,
    output logic        dp1_xfer_ready,
    input  logic [7:0]  dp1_xfer_tag,
    input  logic [31:0] dp1_xfer_offset,
    input  logic [31:0] dp1_xfer_length,
    output logic        dp1_xdone_valid,
    output logic [7:0]  dp1_xdone_tag,
    output logic        dp1_xdone_error,

    // Host write channel
    output logic        hw_req_valid,
    input  logic        hw_req_ready,
    output logic [39:0] hw_req_addr,
    output logic [6:0]  hw_req_bytes,
    output logic        hw_req_port,
    output logic [7:0]  hw_req_tag,
    output logic        hw_dat_valid,
    input  logic        hw_dat_ready,
    output logic [63:0] hw_dat_data,
    output logic [7:0]  hw_dat_strb,
    output logic        hw_dat_last,
    input  logic        hw_rsp_valid,
    input  logic        hw_rsp_port,
    input  logic [7:0]  hw_rsp_tag,
    input  logic        hw_rsp_error,

    // Host read channel
    output logic        hr_req_valid,
    input  logic        hr_req_ready,
    output logic [39:0] hr_req_addr,
    output logic [6:0]  hr_req_bytes,
    output logic        hr_req_port,
    output logic [7:0]  hr_req_tag,
    input  logic        hr_dat_valid,
    input  logic [63:0] hr_dat_data,
    input  logic        hr_dat_last,
    input  logic        hr_dat_error,
    input  logic        hr_dat_port,

    // Element channel: walk and retire requests
    output logic        el_req_valid,
    input  logic        el_req_ready,
    output logic [1:0]  el_req_op,
    output logic [7:0]  el_req_tag,
    output logic [1:0]  el_req_gen,
    output logic        el_req_gen_known,
    output logic        el_req_port,
    output logic        el_req_dir,
    output logic [31:0] el_req_offset,
    output logic        el_req_held,

    // Element channel: element responses
    input  logic        el_rsp_valid,
    output logic        el_rsp_ready,
    input  logic [7:0]  el_rsp_tag,
    input  logic [1:0]  el_rsp_gen,
    input  logic        el_rsp_port,
    input  logic [31:0] el_rsp_start,
    input  logic [31:0] el_rsp_end,
    input  logic [39:0] el_rsp_addr,
    input  logic        el_rsp_current,
    input  logic        el_rsp_last,
    input  logic        el_rsp_error,

    // Element channel: tag end and abort
    input  logic        el_cmd_valid,
    output logic        el_cmd_ready,
    input  logic [7:0]  el_cmd_tag,
    input  logic        el_cmd_port,
    input  logic        el_cmd_abort,
    output logic        el_ack_valid,
    input  logic        el_ack_ready,
    output logic [7:0]  el_ack_tag,
    output logic        el_ack_port,

    // Error reports to the top's log
    output logic        err_valid,
    input  logic        err_ready,
    output logic [7:0]  err_tag,
    output logic [3:0]  err_cause,
    output logic        err_port
);

endmodule
