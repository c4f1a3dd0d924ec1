// APB register file with the APB half of the core crossings and the interrupt.
module fex_apb_regs (
    input  logic        apb_clk,
    input  logic        gclk,
    input  logic        apb_rst,
    input  logic        crossing_rst,
    output logic        clock_enable,

    // APB slave
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,    // reserved bits are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    // Core crossings
    output logic        start_toggle,
    output logic [11:0] size_width,
    output logic [11:0] size_height,
    input  logic        done_toggle,
    input  logic        core_busy,
    input  logic [7:0]  latency_hold
);

    localparam logic [9:0]  CTRL = 10'h000;
    localparam logic [9:0]  STATUS = 10'h001;
    localparam logic [9:0]  FRAME_SIZE = 10'h002;
    localparam logic [9:0]  IRQ_STATUS = 10'h003;
    localparam logic [9:0]  FRAME_COUNT = 10'h004;
    localparam logic [9:0]  LATENCY_MAX = 10'h005;
    localparam logic [9:0]  ID = 10'h006;
    localparam logic [31:0] ID_VALUE = 32'h4645_5801;

    logic        done_sync;
    logic        done_seen_q;
    logic        done_event;
    logic        busy_sync;
    logic        busy_seen_q;
    logic        busy_rise;
    logic [1:0]  settle_q;
    logic        ready;
    logic        busy_q;
    logic        start_toggle_q;
    logic        irq_enable_q;
    logic [11:0] width_q;
    logic [11:0] height_q;
    logic        done_q;
    logic [31:0] frame_count_q;
    logic [7:0]  latency_q;
    logic        irq_q;
    logic [31:0] prdata_q;
    logic [9:0]  word;
    logic        setup;
    logic        access;
    logic        size_valid;
    logic        start_allowed;
    logic        write_error;
    logic        error;
    logic [31:0] read_data;
    logic        write_commit;
    logic        start_accept;
    logic        done_clear;

    // DONE CROSSING
    fex_sync u_done_sync (
        .clk (apb_clk),
        .rst (crossing_rst),
        .d   (done_toggle),
        .q   (done_sync)
    );

    // CORE BUSY CROSSING
    fex_sync u_busy_sync (
        .clk (apb_clk),
        .rst (crossing_rst),
        .d   (core_busy),
        .q   (busy_sync)
    );

    // EDGE DETECTORS
    always_ff @(posedge apb_clk) begin
        if (crossing_rst) begin
            done_seen_q <= 1'b0;
            busy_seen_q <= 1'b0;
        end else begin
            done_seen_q <= done_sync;
            busy_seen_q <= busy_sync;
        end
    end

    assign done_event = (done_sync ^ done_seen_q) & ~crossing_rst;
    assign busy_rise = busy_sync & ~busy_seen_q & ~crossing_rst;

    // READY SETTLE COUNTER
    always_ff @(posedge apb_clk) begin
        if (crossing_rst) begin
            settle_q <= 2'd0;
        end else if (!ready) begin
            settle_q <= settle_q + 2'd1;
        end
    end

    assign ready = (settle_q == 2'd3);

    // DECODE
    assign word = apb_paddr[11:2];
    assign setup = apb_psel & ~apb_penable;
    assign access = apb_psel & apb_penable;

    assign size_valid = (width_q[5:0] == 6'd0) && (width_q[11:6] != 6'd0) && (width_q[11:6] <= 6'd32)
                        && (height_q[2:0] == 3'd0) && (height_q[11:3] >= 9'd2) && (height_q[11:3] <= 9'd256);
    assign start_allowed = !busy_q && ready && !crossing_rst && size_valid;

    always_comb begin
        case (word)
            CTRL: write_error = apb_pwdata[0] && !start_allowed;
            FRAME_SIZE: write_error = busy_q;
            IRQ_STATUS: write_error = 1'b0;
            default: write_error = 1'b1;
        endcase
    end

    assign error = (apb_paddr[1:0] != 2'd0) || (word > ID) || (apb_pwrite && write_error);

    always_comb begin
        case (word)
            CTRL: read_data = {30'd0, irq_enable_q, 1'b0};
            STATUS: read_data = {30'd0, ready, busy_q};
            FRAME_SIZE: read_data = {4'd0, height_q, 4'd0, width_q};
            IRQ_STATUS: read_data = {31'd0, done_q};
            FRAME_COUNT: read_data = frame_count_q;
            LATENCY_MAX: read_data = {24'd0, latency_q};
            ID: read_data = ID_VALUE;
            default: read_data = 32'd0;
        endcase
    end

    // RESPONSE
    // Read data is registered at the end of the setup phase. The error is judged in the access phase itself, so that a
    // crossing reset that starts during the access still refuses the start.
    always_ff @(posedge apb_clk) begin
        if (setup) begin
            prdata_q <= error ? 32'd0 : read_data;
        end
    end

    assign write_commit = access & apb_pwrite & ~error;
    assign start_accept = write_commit && (word == CTRL) && apb_pwdata[0];
    assign done_clear = write_commit && (word == IRQ_STATUS) && apb_pwdata[0];

    // CONTROL AND SIZE
    // Registers that reach an APB port, through the write data or the error response, run on the free apb_clk, so that
    // their clock arrives with the other port registers'. Only the frame count and latency, which the core's completion
    // alone changes, stay on the gated clock.
    always_ff @(posedge apb_clk) begin
        if (apb_rst) begin
            irq_enable_q <= 1'b0;
        end else if (write_commit && word == CTRL) begin
            irq_enable_q <= apb_pwdata[1];
        end
    end

    always_ff @(posedge apb_clk) begin
        if (apb_rst) begin
            width_q <= 12'd0;
            height_q <= 12'd0;
        end else if (write_commit && word == FRAME_SIZE) begin
            width_q <= apb_pwdata[11:0];
            height_q <= apb_pwdata[27:16];
        end
    end

    // START COMMAND CROSSING
    always_ff @(posedge apb_clk) begin
        if (crossing_rst) begin
            start_toggle_q <= 1'b0;
        end else if (start_accept) begin
            start_toggle_q <= ~start_toggle_q;
        end
    end

    // BUSY
    // A frame that outlived an APB reset shows as a rise of the synchronised core busy.
    always_ff @(posedge apb_clk) begin
        if (crossing_rst) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= start_accept | (~done_event & (busy_q | busy_rise));
        end
    end

    // FRAME COMPLETION
    // A completion wins over a clear of DONE in the same cycle.
    always_ff @(posedge apb_clk) begin
        if (apb_rst) begin
            done_q <= 1'b0;
        end else begin
            done_q <= done_event | (done_q & ~done_clear);
        end
    end

    always_ff @(posedge gclk) begin
        if (apb_rst) begin
            frame_count_q <= 32'd0;
            latency_q <= 8'd0;
        end else begin
            if (done_event) begin
                frame_count_q <= frame_count_q + 32'd1;
                latency_q <= latency_hold;
            end
        end
    end

    // INTERRUPT
    always_ff @(posedge apb_clk) begin
        if (apb_rst) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= irq_enable_q & done_q;
        end
    end

    // CLOCK ENABLE
    // The crossing reset includes the APB reset, so it alone holds the gate open for every reset.
    assign clock_enable = done_event | crossing_rst;

    // OUTPUTS
    assign apb_prdata = prdata_q;
    assign apb_pready = ~apb_rst;
    assign apb_pslverr = access & error;
    assign apb_irq = irq_q;
    assign start_toggle = start_toggle_q;
    assign size_width = width_q;
    assign size_height = height_q;

endmodule
