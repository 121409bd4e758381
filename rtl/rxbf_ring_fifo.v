// ============================================================================
// rxbf_ring_fifo.v : sixteen-byte forward FIFO of the ring node
// ============================================================================

module rxbf_ring_fifo (
    input  wire       ring_clk,
    input  wire       ring_rst_n_s,
    input  wire       push,
    input  wire [8:0] push_data,
    input  wire       pop,
    output wire [8:0] head,
    output wire       filled
);

    reg [8:0] entry [0:15];
    reg [4:0] write_pointer;
    reg [4:0] read_pointer;

    // Storage
    always @(posedge ring_clk) begin
        if (push)
            entry[write_pointer[3:0]] <= push_data;
    end

    // Pointers
    always @(posedge ring_clk or negedge ring_rst_n_s) begin
        if (!ring_rst_n_s) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 5'd1;
            if (pop)
                read_pointer <= read_pointer + 5'd1;
        end
    end

    // A response starts only with the FIFO empty, so the FIFO holds no more
    // than the bytes that arrive during one response and its idle cycle
    always @(posedge ring_clk) begin
        if (push && !pop)
            assert (write_pointer - read_pointer != 5'd16);
    end

    // Outputs
    assign head   = entry[read_pointer[3:0]];
    assign filled = write_pointer != read_pointer;

endmodule
