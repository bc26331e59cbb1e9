// ============================================================================
// txp_fill_queue.sv  Four-line fill queue and credit return
// ============================================================================

module txp_fill_queue #(
    parameter int LINE_BITS = 512,
    parameter int INFO_BITS = 18
) (
    input  logic                 clk_core,
    input  logic                 rst_n,
    input  logic                 check_enable,

    // Fill port
    input  logic                 fill_valid,
    input  logic [LINE_BITS-1:0] fill_data,
    input  logic [INFO_BITS-1:0] fill_info,
    output logic                 fill_credit,

    // Queue head
    output logic                 head_valid,
    output logic [LINE_BITS-1:0] head_data,
    output logic [INFO_BITS-1:0] head_info,
    input  logic                 head_take
);

    localparam int DEPTH = 4;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic                 line_valid;
    logic [LINE_BITS-1:0] line_data;
    logic [INFO_BITS-1:0] line_info;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
        end else begin
            line_valid <= fill_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        if (fill_valid) begin
            line_data <= fill_data;
            line_info <= fill_info;
        end
    end

    // ------------------------------------------------------------------------
    // Line storage
    // ------------------------------------------------------------------------

    logic [LINE_BITS-1:0] entry_data [DEPTH];
    logic [INFO_BITS-1:0] entry_info [DEPTH];
    logic [1:0]           write_pointer;
    logic [1:0]           read_pointer;
    logic [2:0]           count;

    always_ff @(posedge clk_core) begin
        if (line_valid) begin
            entry_data[write_pointer] <= line_data;
            entry_info[write_pointer] <= line_info;
        end
    end

    // Pointers and count
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (line_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (head_take) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + 3'(line_valid) - 3'(head_take);
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_data  = entry_data[read_pointer];
    assign head_info  = entry_info[read_pointer];

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            fill_credit <= 1'b0;
        end else begin
            fill_credit <= head_take;
        end
    end

    // A full queue with a line arriving means the sender ignored its credits.
    // check_enable is low until a reset has defined the queue's state.
    always_ff @(posedge clk_core) begin
        if (check_enable) begin
            assert (!(line_valid && count == 3'(DEPTH) && !head_take))
                else $error("fill queue overflow");
            assert (!(head_take && !head_valid))
                else $error("fill queue underflow");
        end
    end

endmodule
