// Motion loader that writes motion beats into the raw motion buffers, one tile at a time.
module fex_motion_loader (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst,
    input  logic        frame_start,
    input  logic [5:0]  strips,
    // The tile sizes already imply the frame's block rows.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  block_rows,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]  tiles,
    input  logic [4:0]  tile_rows,
    input  logic [4:0]  last_tile_rows,
    input  logic        mv_valid,
    output logic        mv_ready,
    input  logic [63:0] mv_data,
    input  logic [1:0]  raw_full,
    output logic        raw_write,
    output logic        raw_buffer,
    output logic [7:0]  raw_address,
    output logic [31:0] raw_data,
    output logic        raw_done,
    output logic        raw_done_buffer
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_WAIT,
        STATE_LOAD
    } state_t;

    // MOTION PORT
    logic        mv_valid_q;
    logic [63:0] mv_data_q;
    logic        mv_offered_q;           // mv_ready as the source saw it at the same edge
    logic        mv_ready_q;
    logic        mv_ready_next;
    logic        beat_landing;

    always_ff @(posedge clk) begin
        mv_valid_q <= mv_valid;
        mv_data_q <= mv_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            mv_offered_q <= 1'b0;
            mv_ready_q <= 1'b0;
        end else begin
            mv_offered_q <= mv_ready;
            mv_ready_q <= mv_ready_next;
        end
    end

    assign mv_ready = mv_ready_q & ~rst;
    assign beat_landing = mv_valid_q & mv_offered_q;

    // TILE SEQUENCE
    // Raw row 2 is the tile's first row, so a tile starts at raw row 0 with two rows above it, or at raw row 2 at the
    // top of the frame.
    state_t      state_q;
    logic        buffer_q;
    logic [5:0]  strip_q;
    logic [3:0]  tile_q;
    logic        tile_final_q;
    logic        strip_final_q;
    logic [4:0]  last_row_q;             // last raw row of the tile
    logic [7:0]  address_q;              // raw row and word in the row
    logic        second_q;               // upper word of the landed beat is due
    logic [31:0] upper_word_q;
    logic        tile_final;
    logic        tile_end;

    assign tile_final = tile_q == tiles - 4'd1;
    assign tile_end = second_q & (address_q == {last_row_q, 3'd7});

    always_ff @(posedge gclk) begin
        if (rst) begin
            state_q <= STATE_IDLE;
            buffer_q <= 1'b0;
            strip_q <= '0;
            tile_q <= '0;
        end else if (frame_start) begin
            state_q <= STATE_WAIT;
            buffer_q <= 1'b0;
            strip_q <= '0;
            tile_q <= '0;
        end else begin
            if ((state_q == STATE_WAIT) & ~raw_full[buffer_q]) begin
                state_q <= STATE_LOAD;
            end
            if (tile_end) begin
                if (tile_final_q & strip_final_q) begin
                    state_q <= STATE_IDLE;
                end else begin
                    state_q <= STATE_WAIT;
                end
                buffer_q <= ~buffer_q;
                tile_q <= tile_final_q ? 4'd0 : tile_q + 4'd1;
                strip_q <= strip_q + {5'd0, tile_final_q};
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            second_q <= 1'b0;
        end else begin
            second_q <= beat_landing;
        end
    end

    always_ff @(posedge gclk) begin
        if (state_q == STATE_WAIT) begin
            tile_final_q <= tile_final;
            strip_final_q <= strip_q == strips - 6'd1;
            last_row_q <= tile_final ? last_tile_rows + 5'd1 : tile_rows + 5'd3;
            address_q <= (tile_q == 4'd0) ? 8'd16 : 8'd0;
        end else if (raw_write) begin
            address_q <= address_q + 8'd1;
        end
        if (beat_landing) begin
            upper_word_q <= mv_data_q[63:32];
        end
    end

    // READY
    // Ready is registered and falls for one cycle after each transfer, because a beat takes two writes. It stays low
    // once the tile's last beat has landed, so a beat of the next tile waits until its buffer is known to be free.
    logic last_beat_busy;

    assign last_beat_busy = (beat_landing | second_q) & (address_q[7:1] == {last_row_q, 2'b11});
    assign mv_ready_next = (state_q == STATE_LOAD) & ~(mv_ready_q & mv_valid) & ~last_beat_busy;

    // RAW WRITES
    assign raw_write = beat_landing | second_q;
    assign raw_buffer = buffer_q;
    assign raw_address = address_q;
    assign raw_data = second_q ? upper_word_q : mv_data_q[31:0];
    assign raw_done = tile_end;
    assign raw_done_buffer = buffer_q;

    // ASSERTIONS
    always_ff @(posedge gclk) begin
        if (!rst) begin
            assert (!(beat_landing && state_q != STATE_LOAD));
        end
    end

endmodule
