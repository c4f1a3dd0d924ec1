// Strip loader that buffers source rows and writes them into the strip banks in the write slot.
module fex_strip_loader (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst,
    input  logic         frame_start,
    input  logic [5:0]   strips,
    input  logic [11:0]  height,
    input  logic         row_valid,
    input  logic [255:0] row_data,
    input  logic         write_phase,
    input  logic [16:0]  read_row,
    output logic         row_ready,
    output logic         bank_write,
    output logic [7:0]   bank_write_address,
    output logic [511:0] bank_write_data,
    output logic [15:0]  pairs_written
);

    // ROW PORT
    logic         row_valid_q;
    logic [255:0] row_data_q;
    logic         row_offered_q;   // row_ready as the source saw it at the same edge
    logic         row_ready_q;
    logic         row_ready_next;
    logic         beat_landing;

    always_ff @(posedge clk) begin
        row_valid_q <= row_valid;
        row_data_q <= row_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            row_offered_q <= 1'b0;
            row_ready_q <= 1'b0;
        end else begin
            row_offered_q <= row_ready;
            row_ready_q <= row_ready_next;
        end
    end

    assign row_ready = row_ready_q & ~rst;
    assign beat_landing = row_valid_q & row_offered_q;

    // SOURCE POSITION
    logic [4:0]  source_beat_q;    // column group and beat within the row pair
    logic [9:0]  source_pair_q;    // row pair within the strip
    logic [5:0]  source_strip_q;
    logic        source_pair_end_q;
    logic        source_strip_end_q;
    logic        source_open_q;
    logic [11:0] pair_last_row;    // even row of the strip's last row pair
    logic [5:0]  strip_last;
    logic        source_final_beat;

    assign pair_last_row = height - 12'd2;
    assign strip_last = strips - 6'd1;
    assign source_final_beat = source_strip_end_q & source_pair_end_q & (source_beat_q == 5'd31);

    // The end flags lag the counters by one cycle. They are only read near the end of a row pair, long after they settle.
    always_ff @(posedge gclk) begin
        if (rst) begin
            source_beat_q <= '0;
            source_pair_q <= '0;
            source_strip_q <= '0;
            source_pair_end_q <= 1'b0;
            source_strip_end_q <= 1'b0;
            source_open_q <= 1'b0;
        end else if (frame_start) begin
            source_beat_q <= '0;
            source_pair_q <= '0;
            source_strip_q <= '0;
            source_pair_end_q <= 1'b0;
            source_strip_end_q <= 1'b0;
            source_open_q <= 1'b1;
        end else begin
            source_pair_end_q <= {1'b0, source_pair_q, 1'b0} == pair_last_row;
            source_strip_end_q <= source_strip_q == strip_last;
            if (beat_landing) begin
                source_beat_q <= source_beat_q + 5'd1;
                if (source_beat_q == 5'd31) begin
                    if (source_pair_end_q) begin
                        source_pair_q <= '0;
                        source_strip_q <= source_strip_q + 6'd1;
                    end else begin
                        source_pair_q <= source_pair_q + 10'd1;
                    end
                end
                if (source_final_beat) begin
                    source_open_q <= 1'b0;
                end
            end
        end
    end

    // BEAT BUFFERS
    // Buffer 4 * (column group parity) + k holds beat k of its column group, with k = 2 * frame + row parity.
    logic [255:0] beat_buffer [8];

    always_ff @(posedge gclk) begin
        if (beat_landing) begin
            beat_buffer[source_beat_q[2:0]] <= row_data_q;
        end
    end

    // WRITE PHASE TRACKING
    // The write slot decision is registered, so it is taken one cycle ahead from the five-cycle period of write_phase.
    // The phase is learnt again in every frame.
    logic       phase_known_q;
    logic [2:0] since_write_q;
    logic       write_slot_next;

    always_ff @(posedge gclk) begin
        if (rst) begin
            phase_known_q <= 1'b0;
            since_write_q <= '0;
        end else begin
            if (frame_start) begin
                phase_known_q <= 1'b0;
            end else if (write_phase) begin
                phase_known_q <= 1'b1;
            end
            if (write_phase) begin
                since_write_q <= 3'd1;
            end else begin
                since_write_q <= since_write_q + 3'd1;
            end
        end
    end

    assign write_slot_next = phase_known_q & (since_write_q == 3'd4);

    // WRITE SCHEDULE
    logic [15:0] write_pair_q;    // frame-wide row pair being written
    logic [3:0]  write_word_q;
    logic [16:0] retire_row_q;    // output row the gather must reach before this pair may be written
    logic [16:0] read_row_q;
    logic        retire_ok_q;
    logic [3:0]  buffered_q;      // beats held and not yet fully written
    logic [3:0]  buffered_next;
    logic        write_go;
    logic        group_drained;
    logic        bank_write_q;
    logic [7:0]  bank_write_address_q;
    logic        write_set_q;
    logic        write_half_q;
    logic [15:0] pairs_written_q;

    assign write_go = write_slot_next & (buffered_q[3] | buffered_q[2]) & retire_ok_q;
    assign group_drained = write_go & write_word_q[0];
    assign buffered_next = buffered_q + {3'b000, beat_landing} - {group_drained, 2'b00};

    // A pair counts as written in the cycle after its last write slot, so a read issued on the new count reaches the
    // banks after that write.
    always_ff @(posedge gclk) begin
        if (rst) begin
            write_pair_q <= '0;
            write_word_q <= '0;
            retire_row_q <= '0;
            read_row_q <= '0;
            retire_ok_q <= 1'b0;
            buffered_q <= '0;
            bank_write_q <= 1'b0;
            pairs_written_q <= '0;
        end else if (frame_start) begin
            write_pair_q <= '0;
            write_word_q <= '0;
            retire_row_q <= '0;
            read_row_q <= read_row;
            retire_ok_q <= 1'b0;
            buffered_q <= '0;
            bank_write_q <= 1'b0;
            pairs_written_q <= '0;
        end else begin
            read_row_q <= read_row;
            retire_ok_q <= read_row_q >= retire_row_q;
            buffered_q <= buffered_next;
            bank_write_q <= write_go;
            pairs_written_q <= write_pair_q;
            if (write_go) begin
                write_word_q <= write_word_q + 4'd1;
                if (write_word_q == 4'd15) begin
                    write_pair_q <= write_pair_q + 16'd1;
                    if (write_pair_q[15:3] != '0) begin
                        retire_row_q <= retire_row_q + 17'd2;
                    end
                end
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (write_go) begin
            bank_write_address_q <= {write_pair_q[3:0], write_word_q};
            write_set_q <= write_word_q[1];
            write_half_q <= write_word_q[0];
        end
    end

    // BANK WORDS
    // Word w of the bank with column parity cp holds strip columns 4 w + cp (bits 31:0) and 4 w + 2 + cp.
    logic [255:0] write_beat [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            write_beat[k] = write_set_q ? beat_buffer[4 + k] : beat_buffer[k];
            for (int cp = 0; cp < 2; cp++) begin
                if (write_half_q) begin
                    bank_write_data[(2 * k + cp) * 64 +: 64] = {write_beat[k][(6 + cp) * 32 +: 32],
                                                               write_beat[k][(4 + cp) * 32 +: 32]};
                end else begin
                    bank_write_data[(2 * k + cp) * 64 +: 64] = {write_beat[k][(2 + cp) * 32 +: 32],
                                                               write_beat[k][cp * 32 +: 32]};
                end
            end
        end
    end

    // ROW READY
    // Ready is registered, so it counts the beat that transfers at this edge. It drops after the frame's last beat has
    // transferred, so no extra beat is taken.
    logic       source_open_next;
    logic       final_beat_next;
    logic       beat_taken;
    logic [3:0] room_needed;

    assign source_open_next = source_open_q & ~(beat_landing & source_final_beat);
    assign final_beat_next = source_strip_end_q & source_pair_end_q
                             & (beat_landing ? source_beat_q == 5'd30 : source_beat_q == 5'd31);
    assign beat_taken = row_ready & row_valid;
    assign room_needed = buffered_next + {3'b000, beat_taken};
    assign row_ready_next = source_open_next & ~(beat_taken & final_beat_next) & (room_needed < 4'd8);

    // OUTPUTS
    assign bank_write = bank_write_q;
    assign bank_write_address = bank_write_address_q;
    assign pairs_written = pairs_written_q;

    // ASSERTIONS
    always_ff @(posedge gclk) begin
        if (!rst) begin
            assert (!bank_write_q || write_phase);
        end
    end

endmodule
