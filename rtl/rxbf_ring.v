// ============================================================================
// rxbf_ring.v : ring node, crossing and core registers
// ============================================================================

module rxbf_ring #(
    parameter       LANES     = 8,
    parameter [5:0] RING_NODE = 6'h05
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n_s,
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_valid,

    output wire        ctl_enable,
    output wire [12:0] par_length,
    output wire [7:0]  par_latency,
    output wire [4:0]  par_offset,
    output wire [4:0]  par_shift,
    input  wire        line_active,

    output wire        tbl_req,
    output wire        tbl_apod,
    output wire        tbl_write,
    output wire [7:0]  tbl_index,
    output wire [47:0] tbl_wdata,
    input  wire        tbl_done,
    input  wire [47:0] tbl_rdata,

    input  wire        cnt_line_inc,
    input  wire        cnt_abort_inc,
    input  wire        cnt_valid_err_inc,
    input  wire [3:0]  cnt_stale_read_inc,
    input  wire [1:0]  cnt_stale_fetch_inc,
    input  wire [3:0]  cnt_pos_err_inc
);

    // Synchronous copy of the core reset for the table request path
    wire core_srst_n;

    rxbf_reset_sync_full u_core_srst (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_srst_n)
    );

    // Ring side
    wire        core_reset_flag;
    wire        reply_arrived;
    wire [31:0] reply_data;
    wire        request_issue;
    wire        request_read;
    wire [10:0] request_addr;
    wire [31:0] request_data;

    rxbf_ring_node #(
        .LANES     (LANES),
        .RING_NODE (RING_NODE)
    ) u_node (
        .ring_clk        (ring_clk),
        .ring_rst_n_s    (ring_rst_n_s),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .core_reset_flag (core_reset_flag),
        .reply_arrived   (reply_arrived),
        .reply_data      (reply_data),
        .request_issue   (request_issue),
        .request_read    (request_read),
        .request_addr    (request_addr),
        .request_data    (request_data)
    );

    // Crossing
    wire        access_start;
    wire        access_write;
    wire [10:0] access_addr;
    wire [31:0] access_data;
    wire        access_done;
    wire [31:0] access_rdata;

    rxbf_ring_cdc u_cdc (
        .ring_clk        (ring_clk),
        .ring_rst_n_s    (ring_rst_n_s),
        .request_issue   (request_issue),
        .request_read    (request_read),
        .request_addr    (request_addr),
        .request_data    (request_data),
        .core_reset_flag (core_reset_flag),
        .reply_arrived   (reply_arrived),
        .reply_data      (reply_data),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .core_srst_n     (core_srst_n),
        .scan_en         (scan_en),
        .access_start    (access_start),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_data     (access_data),
        .access_done     (access_done),
        .access_rdata    (access_rdata)
    );

    // Core side
    rxbf_regs u_regs (
        .clk                 (clk),
        .core_rst_n          (core_rst_n),
        .core_srst_n         (core_srst_n),
        .access_start        (access_start),
        .access_write        (access_write),
        .access_addr         (access_addr),
        .access_data         (access_data),
        .access_done         (access_done),
        .access_rdata        (access_rdata),
        .ctl_enable          (ctl_enable),
        .par_length          (par_length),
        .par_latency         (par_latency),
        .par_offset          (par_offset),
        .par_shift           (par_shift),
        .line_active         (line_active),
        .tbl_req             (tbl_req),
        .tbl_apod            (tbl_apod),
        .tbl_write           (tbl_write),
        .tbl_index           (tbl_index),
        .tbl_wdata           (tbl_wdata),
        .tbl_done            (tbl_done),
        .tbl_rdata           (tbl_rdata),
        .cnt_line_inc        (cnt_line_inc),
        .cnt_abort_inc       (cnt_abort_inc),
        .cnt_valid_err_inc   (cnt_valid_err_inc),
        .cnt_stale_read_inc  (cnt_stale_read_inc),
        .cnt_stale_fetch_inc (cnt_stale_fetch_inc),
        .cnt_pos_err_inc     (cnt_pos_err_inc)
    );

endmodule
