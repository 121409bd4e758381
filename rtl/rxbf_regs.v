// ============================================================================
// rxbf_regs.v : core registers, counters and table access
// ============================================================================

module rxbf_regs (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        core_srst_n,

    input  wire        access_start,
    input  wire        access_write,
    input  wire [10:0] access_addr,
    input  wire [31:0] access_data,
    output wire        access_done,
    output wire [31:0] access_rdata,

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

    // ------------------------------------------------------------------------
    // Register numbers
    // ------------------------------------------------------------------------

    localparam [3:0] REG_CONTROL              = 4'h1;
    localparam [3:0] REG_LINE_LENGTH          = 4'h2;
    localparam [3:0] REG_LINE_LATENCY         = 4'h3;
    localparam [3:0] REG_APERTURE_OFFSET      = 4'h4;
    localparam [3:0] REG_OUTPUT_SHIFT         = 4'h5;
    localparam [3:0] REG_STATUS               = 4'h8;
    localparam [3:0] REG_LINE_COUNT           = 4'h9;
    localparam [3:0] REG_ABORT_COUNT          = 4'hA;
    localparam [3:0] REG_VALID_ERROR_COUNT    = 4'hB;
    localparam [3:0] REG_STALE_COUNT          = 4'hC;

    localparam [7:0] LATENCY_RESET            = 8'd64;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    // Only mapped addresses arrive here, as address bits {13, 12, 8:0}
    wire       access_apod    = access_addr[10];
    wire       access_table   = access_addr[10] | access_addr[9];
    wire       access_high    = access_addr[0];
    wire [3:0] register_index = access_addr[3:0];

    wire table_start    = access_start & access_table & (~access_write | access_high);
    wire staging_write  = access_start & access_table & access_write & ~access_high;
    wire register_write = access_start & ~access_table & access_write;
    wire counter_clear  = register_write & (register_index == REG_CONTROL) & access_data[1];

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    reg        request_pulse;
    reg        table_wait;
    reg [31:0] staging;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            request_pulse <= 1'b0;
            table_wait    <= 1'b0;
        end else begin
            request_pulse <= table_start;
            if (table_start)
                table_wait <= 1'b1;
            else if (tbl_done)
                table_wait <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (staging_write)
            staging <= access_data;
    end

    wire table_done = table_wait & tbl_done;

    wire [31:0] table_half = access_high ? {16'd0, tbl_rdata[47:32]} : tbl_rdata[31:0];

    // ------------------------------------------------------------------------
    // Control and shadow registers
    // ------------------------------------------------------------------------

    reg        control_enable;
    reg [12:0] line_length;
    reg [7:0]  line_latency;
    reg [4:0]  aperture_offset;
    reg [4:0]  output_shift;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            control_enable  <= 1'b0;
            line_length     <= 13'd0;
            line_latency    <= LATENCY_RESET;
            aperture_offset <= 5'd0;
            output_shift    <= 5'd0;
        end else if (register_write) begin
            case (register_index)
                REG_CONTROL:         control_enable  <= access_data[0];
                REG_LINE_LENGTH:     line_length     <= access_data[12:0];
                REG_LINE_LATENCY:    line_latency    <= access_data[7:0];
                REG_APERTURE_OFFSET: aperture_offset <= access_data[4:0];
                REG_OUTPUT_SHIFT:    output_shift    <= access_data[4:0];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function [15:0] saturating_sum;
        input [15:0] count;
        input [4:0]  increment;
        reg   [16:0] sum;
        begin
            sum            = {1'b0, count} + {12'd0, increment};
            saturating_sum = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    reg [15:0] line_count;
    reg [15:0] abort_count;
    reg [15:0] valid_error_count;
    reg [15:0] stale_count;
    reg [15:0] position_error_count;

    wire [4:0] stale_increment = {1'b0, cnt_stale_read_inc} + {3'd0, cnt_stale_fetch_inc};

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            line_count           <= 16'd0;
            abort_count          <= 16'd0;
            valid_error_count    <= 16'd0;
            stale_count          <= 16'd0;
            position_error_count <= 16'd0;
        end else if (counter_clear) begin
            line_count           <= 16'd0;
            abort_count          <= 16'd0;
            valid_error_count    <= 16'd0;
            stale_count          <= 16'd0;
            position_error_count <= 16'd0;
        end else begin
            line_count           <= saturating_sum(line_count, {4'd0, cnt_line_inc});
            abort_count          <= saturating_sum(abort_count, {4'd0, cnt_abort_inc});
            valid_error_count    <= saturating_sum(valid_error_count, {4'd0, cnt_valid_err_inc});
            stale_count          <= saturating_sum(stale_count, stale_increment);
            position_error_count <= saturating_sum(position_error_count, {1'b0, cnt_pos_err_inc});
        end
    end

    // Error flag
    reg error_flag;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            error_flag <= 1'b0;
        else if (counter_clear)
            error_flag <= 1'b0;
        else if (cnt_valid_err_inc | (|cnt_pos_err_inc))
            error_flag <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // Only mapped numbers arrive, so the last counter takes the default arm
    reg [31:0] register_data;
    always @(*) begin
        case (register_index)
            REG_CONTROL:              register_data = {31'd0, control_enable};
            REG_LINE_LENGTH:          register_data = {19'd0, line_length};
            REG_LINE_LATENCY:         register_data = {24'd0, line_latency};
            REG_APERTURE_OFFSET:      register_data = {27'd0, aperture_offset};
            REG_OUTPUT_SHIFT:         register_data = {27'd0, output_shift};
            REG_STATUS:               register_data = {30'd0, error_flag, line_active};
            REG_LINE_COUNT:           register_data = {16'd0, line_count};
            REG_ABORT_COUNT:          register_data = {16'd0, abort_count};
            REG_VALID_ERROR_COUNT:    register_data = {16'd0, valid_error_count};
            REG_STALE_COUNT:          register_data = {16'd0, stale_count};
            default:                  register_data = {16'd0, position_error_count};
        endcase
    end

    assign access_done  = (access_start & ~table_start) | table_done;
    assign access_rdata = table_wait ? table_half : register_data;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign ctl_enable  = control_enable;
    assign par_length  = line_length;
    assign par_latency = line_latency;
    assign par_offset  = aperture_offset;
    assign par_shift   = output_shift;

    // The table fields come straight from the captured request, which has no
    // reset and stays unchanged until the reply
    assign tbl_req     = request_pulse;
    assign tbl_apod    = access_apod;
    assign tbl_write   = access_write;
    assign tbl_index   = access_addr[8:1];
    assign tbl_wdata   = {access_data[15:0], staging};

endmodule
