// ============================================================================
// txp_bank_arb.sv  Fill-side bank conflict arbiter
// ============================================================================

module txp_bank_arb #(
    parameter int LANES = 16,
    parameter int BANKS = 8
) (
    input  logic                              clk_core,
    input  logic                              rst_n,
    input  logic                              check_enable,

    // Queue head and map register
    input  logic                              head_valid,
    output logic                              take,
    output logic                              release_line,
    output logic                              half,
    input  logic                              map_valid,
    input  logic                              map_aligned,
    input  logic [LANES-1:0][15:0]            lane_data,
    input  logic [LANES-1:0][2:0]             lane_bank,
    input  logic [LANES-1:0][6:0]             lane_word,
    input  logic [LANES-1:0][1:0]             lane_quarter,
    input  logic [LANES-1:0][LANES-1:0]       lane_same,

    // Write stage
    output logic [LANES-1:0][15:0]            write_data,
    output logic [4*BANKS-1:0][LANES-1:0]     slot_select,
    output logic [BANKS-1:0]                  write_enable,
    output logic [BANKS-1:0][6:0]             write_address,
    output logic [BANKS-1:0][3:0]             write_unit_mask
);

    // ------------------------------------------------------------------------
    // Arbiter state
    // ------------------------------------------------------------------------

    logic [LANES-1:0]            pending;
    logic                        fresh;
    logic [BANKS-1:0][LANES-1:0] after_winner;

    // ------------------------------------------------------------------------
    // Grant loop
    // ------------------------------------------------------------------------

    logic [BANKS-1:0][LANES-1:0] request;
    logic [BANKS-1:0][LANES-1:0] winner;
    logic [BANKS-1:0][LANES-1:0] next_after;
    logic [BANKS-1:0][6:0]       winner_word;
    logic [LANES-1:0]            any_winner;
    logic [LANES-1:0]            grant;

    // Requests by bank
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_request
        for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
            assign request[bank][lane] = pending[lane] && (lane_bank[lane] == 3'(bank));
        end
    end

    // Find first from each bank pointer, as parallel prefix terms. The pointer
    // is kept as the mask of lanes after the last winner.
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_find
        logic [LANES-1:0] masked;
        logic [LANES-1:0] first_masked;
        logic [LANES-1:0] first_plain;

        assign masked = request[bank] & after_winner[bank];

        for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
            if (lane == 0) begin : gen_lowest
                assign first_masked[lane]     = masked[lane];
                assign first_plain[lane]      = request[bank][lane];
                assign next_after[bank][lane] = 1'b0;
            end else begin : gen_upper
                assign first_masked[lane]     = masked[lane] && !(|masked[lane-1:0]);
                assign first_plain[lane]      = request[bank][lane] && !(|request[bank][lane-1:0]);
                assign next_after[bank][lane] = |winner[bank][lane-1:0];
            end
        end

        assign winner[bank] = (|masked) ? first_masked : first_plain;
    end

    // Winner word, one-hot select
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_winner_word
        logic [LANES-1:0] bank_winner;
        logic [6:0]       bank_word;

        assign bank_winner = winner[bank];

        always_comb begin
            bank_word = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                bank_word = bank_word | ({7{bank_winner[lane]}} & lane_word[lane]);
            end
        end

        assign winner_word[bank] = bank_word;
    end

    // Every pending lane in a winner's word is granted with it
    always_comb begin
        any_winner = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            any_winner = any_winner | winner[bank];
        end
        for (int lane = 0; lane < LANES; lane++) begin
            grant[lane] = pending[lane] && |(lane_same[lane] & any_winner);
        end
    end

    // ------------------------------------------------------------------------
    // Half and line sequencing
    // ------------------------------------------------------------------------

    // An aligned half is granted whole in its first cycle. Any other half
    // replays until nothing is pending, which costs one idle cycle, so that the
    // advance decision never waits for the grant.
    logic advance;

    assign advance      = map_valid && ((fresh && map_aligned) || (pending == '0));
    assign release_line = advance && half;
    assign take         = head_valid && (!map_valid || release_line);

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            half    <= 1'b0;
            pending <= '0;
            fresh   <= 1'b0;
        end else if (take) begin
            half    <= 1'b0;
            pending <= '1;
            fresh   <= 1'b1;
        end else if (release_line) begin
            half    <= 1'b0;
            pending <= '0;
            fresh   <= 1'b0;
        end else if (advance) begin
            half    <= 1'b1;
            pending <= '1;
            fresh   <= 1'b1;
        end else begin
            pending <= pending & ~grant;
            fresh   <= 1'b0;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            after_winner <= '0;
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                if (|request[bank]) begin
                    after_winner[bank] <= next_after[bank];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write stage register
    // ------------------------------------------------------------------------

    logic [LANES-1:0]      write_grant;
    logic [LANES-1:0][4:0] write_slot;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            write_grant  <= '0;
            write_enable <= '0;
        end else begin
            write_grant <= grant;
            for (int bank = 0; bank < BANKS; bank++) begin
                write_enable[bank] <= |request[bank];
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (pending != '0) begin
            write_data <= lane_data;
            for (int lane = 0; lane < LANES; lane++) begin
                write_slot[lane] <= {lane_bank[lane], lane_quarter[lane]};
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (|request[bank]) begin
                write_address[bank] <= winner_word[bank];
            end
        end
    end

    // Slot selects for the fill crossbar
    for (genvar slot = 0; slot < 4 * BANKS; slot++) begin : gen_slot
        for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
            assign slot_select[slot][lane] = write_grant[lane] && (write_slot[lane] == 5'(slot));
        end
        assign write_unit_mask[slot / 4][slot % 4] = |slot_select[slot];
    end

    // An aligned half must leave nothing to replay. check_enable is low until
    // a reset has defined the arbiter's state.
    always_ff @(posedge clk_core) begin
        if (check_enable && map_valid && fresh && map_aligned) begin
            assert (grant == pending)
                else $error("aligned fill half met a bank conflict");
        end
    end

endmodule
