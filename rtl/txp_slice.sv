// ============================================================================
// txp_slice.sv  Transpose slice partition
// ============================================================================

module txp_slice #(
    parameter int LANES = 16
) (
    input  logic                 clk_core,
    input  logic                 rst_n,

    // Fill
    input  logic                 fill_valid,
    input  logic [511:0]         fill_data,
    input  logic [17:0]          fill_info,
    output logic                 fill_credit,

    // Drain request
    input  logic                 drain_req_valid,
    input  logic [36:0]          drain_req_info,

    // Drain return
    output logic                 drain_valid,
    output logic [16*LANES-1:0]  drain_data,
    output logic [LANES-1:0]     drain_mask,
    output logic [6:0]           drain_tag,

    // Test
    input  logic                 scan_en,
    input  logic [3:0]           scan_in,
    output logic [3:0]           scan_out
);

    localparam int BANKS = 8;

    // Chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Reset capture
    // ------------------------------------------------------------------------

    logic reset_n;

    always_ff @(posedge clk_core) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Assertion enable
    // ------------------------------------------------------------------------

    // reset_n has no reset, so the first slice clock edge after power returns
    // can find it at 1 with the state undefined. The assertions wait for the
    // rst_n pin and for reset_seen, which only a reset edge sets. Synthesis
    // removes reset_seen and check_enable, which reach only assertions.
    logic reset_seen = 1'b0;
    logic check_enable;

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    assign check_enable = rst_n && reset_n && reset_seen;

    // ------------------------------------------------------------------------
    // Fill path
    // ------------------------------------------------------------------------

    logic                          head_valid;
    logic [511:0]                  head_data;
    logic [16:0]                   head_info;
    logic                          take;
    logic                          release_line;
    logic                          half;
    logic                          map_valid;
    logic                          map_aligned;
    logic [LANES-1:0][15:0]        lane_data;
    logic [LANES-1:0][2:0]         lane_bank;
    logic [LANES-1:0][6:0]         lane_word;
    logic [LANES-1:0][1:0]         lane_quarter;
    logic [LANES-1:0][LANES-1:0]   lane_same;
    logic [LANES-1:0][15:0]        write_lane_data;
    logic [4*BANKS-1:0][LANES-1:0] slot_select;
    logic [4*BANKS-1:0][15:0]      slot_data;
    logic [BANKS-1:0]              write_enable;
    logic [BANKS-1:0][6:0]         write_address;
    logic [BANKS-1:0][3:0]         write_unit_mask;

    // Element type does not change the placement, so fill_info[17] is not kept
    txp_fill_queue #(
        .LINE_BITS (512),
        .INFO_BITS (17)
    ) u_fill_queue (
        .clk_core    (clk_core),
        .rst_n       (reset_n),
        .check_enable(check_enable),
        .fill_valid  (fill_valid),
        .fill_data   (fill_data),
        .fill_info   (fill_info[16:0]),
        .fill_credit (fill_credit),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_info   (head_info),
        .head_take   (take)
    );

    txp_lane_map #(
        .LANES (LANES)
    ) u_lane_map (
        .clk_core     (clk_core),
        .rst_n        (reset_n),
        .head_data    (head_data),
        .head_info    (head_info),
        .load         (take),
        .release_line (release_line),
        .half         (half),
        .map_valid    (map_valid),
        .map_aligned  (map_aligned),
        .lane_data    (lane_data),
        .lane_bank    (lane_bank),
        .lane_word    (lane_word),
        .lane_quarter (lane_quarter),
        .lane_same    (lane_same)
    );

    txp_bank_arb #(
        .LANES (LANES),
        .BANKS (BANKS)
    ) u_bank_arb (
        .clk_core        (clk_core),
        .rst_n           (reset_n),
        .check_enable    (check_enable),
        .head_valid      (head_valid),
        .take            (take),
        .release_line    (release_line),
        .half            (half),
        .map_valid       (map_valid),
        .map_aligned     (map_aligned),
        .lane_data       (lane_data),
        .lane_bank       (lane_bank),
        .lane_word       (lane_word),
        .lane_quarter    (lane_quarter),
        .lane_same       (lane_same),
        .write_data      (write_lane_data),
        .slot_select     (slot_select),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_unit_mask (write_unit_mask)
    );

    txp_xbar #(
        .INPUTS  (LANES),
        .OUTPUTS (4 * BANKS),
        .WIDTH   (16)
    ) u_xbar_fill (
        .in_data  (write_lane_data),
        .select   (slot_select),
        .out_data (slot_data)
    );

    // ------------------------------------------------------------------------
    // Transpose buffer
    // ------------------------------------------------------------------------

    logic                          read_valid;
    logic [2:0]                    read_shape;
    logic [2:0]                    read_base;
    logic [4:0]                    read_block_row;
    logic [4:0]                    read_block_col;
    logic [BANKS-1:0][63:0]        read_data;

    txp_tbuf #(
        .BANKS (BANKS)
    ) u_tbuf (
        .clk_core        (clk_core),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (slot_data),
        .write_unit_mask (write_unit_mask),
        .read_valid      (read_valid),
        .read_shape      (read_shape),
        .read_base       (read_base),
        .read_block_row  (read_block_row),
        .read_block_col  (read_block_col),
        .read_data       (read_data)
    );

    // ------------------------------------------------------------------------
    // Drain path
    // ------------------------------------------------------------------------

    logic [LANES-1:0][4*BANKS-1:0] lane_select;
    logic [LANES-1:0][15:0]        drain_lane_data;

    txp_xbar #(
        .INPUTS  (4 * BANKS),
        .OUTPUTS (LANES),
        .WIDTH   (16)
    ) u_xbar_drain (
        .in_data  (read_data),
        .select   (lane_select),
        .out_data (drain_lane_data)
    );

    txp_drain_out #(
        .LANES (LANES),
        .BANKS (BANKS)
    ) u_drain_out (
        .clk_core        (clk_core),
        .rst_n           (reset_n),
        .drain_req_valid (drain_req_valid),
        .drain_req_info  (drain_req_info),
        .read_valid      (read_valid),
        .read_shape      (read_shape),
        .read_base       (read_base),
        .read_block_row  (read_block_row),
        .read_block_col  (read_block_col),
        .lane_select     (lane_select),
        .lane_data       (drain_lane_data),
        .drain_valid     (drain_valid),
        .drain_data      (drain_data),
        .drain_mask      (drain_mask),
        .drain_tag       (drain_tag)
    );

endmodule
