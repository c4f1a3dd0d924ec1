module desna_fex_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] FRAME_SIZE  = 12'h008;
  localparam logic [11:0] IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] FRAME_COUNT = 12'h010;
  localparam logic [11:0] LATENCY_MAX = 12'h014;
  localparam logic [11:0] ID          = 12'h018;
  localparam logic [31:0] ID_VALUE    = 32'h4645_5801;

  localparam logic [31:0] START  = 32'h1;
  localparam logic [31:0] IRQ_EN = 32'h2;
  localparam logic [31:0] BUSY   = 32'h1;
  localparam logic [31:0] READY  = 32'h2;

  localparam real CORE_PHASE = 0.137;
  localparam real DISP_PHASE = 0.411;
  localparam real APB_PHASE  = 3.291;
  localparam real RESET_NS   = 40.0;                // minimum low time of either reset

  localparam int ROW_DEPTH   = 16384;
  localparam int MV_DEPTH    = 4096;
  localparam int PIX_DEPTH   = 32768;
  localparam int STALL_LIMIT = 2000;                // core cycles without a beat on any stream

  // CLOCKS
  logic core_clk = 1'b0;
  logic disp_clk = 1'b0;
  logic apb_clk  = 1'b0;
  real core_period = 1.0;
  real disp_period = 1.0;
  real apb_period  = 10.0;
  longint core_cycle = 0;
  longint disp_cycle = 0;
  longint apb_cycle  = 0;

  // Cycle counters advance just before their rising edge, so every process woken by the edge sees the new count.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(CORE_PHASE);
    forever begin
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(DISP_PHASE);
    forever begin
      disp_cycle = disp_cycle + 1;
      disp_clk = 1'b1;
      #(disp_period / 2.0);
      disp_clk = 1'b0;
      #(disp_period / 2.0);
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      apb_cycle = apb_cycle + 1;
      apb_clk = 1'b1;
      #(apb_period / 2.0);
      apb_clk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // PORTS
  logic         core_rst_n  = 1'b0;
  logic         apb_rst_n   = 1'b0;
  logic         row_valid   = 1'b0;
  logic         row_ready;
  logic [255:0] row_data    = '0;
  logic         mv_valid    = 1'b0;
  logic         mv_ready;
  logic [63:0]  mv_data     = '0;
  logic         pix_valid;
  logic         pix_ready   = 1'b0;
  logic [63:0]  pix_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [511:0] xbus_in     = '0;
  logic [511:0] xbus_out;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  desna_fex dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_data    (row_data),
    .mv_valid    (mv_valid),
    .mv_ready    (mv_ready),
    .mv_data     (mv_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .disp_clk    (disp_clk),
    .xbus_in     (xbus_in),
    .xbus_out    (xbus_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ERRORS
  int errors = 0;
  bit armed  = 1'b0;                              // checks start once the power-up reset has acted

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL %s (%0.3f ns, core cycle %0d, apb cycle %0d)", what, $realtime, core_cycle, apb_cycle);
    if (errors == 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
      return;
    end
  endtask

  function automatic string choose(input bit condition, input string yes, input string no);
    if (condition)
      return yes;
    return no;
  endfunction

  // RESET SYNCHRONISER MODELS
  logic [1:0] core_reset_sync     = 2'b11;
  logic [2:0] apb_reset_sync      = 3'b111;       // bit 2: APB registers have taken their reset values
  logic [1:0] core_reset_apb_sync = 2'b11;        // core reset as the APB half of the crossings sees it
  int         apb_settled         = 0;            // APB edges since the APB half of the command crossing left reset

  // READY may read 1 three APB cycles after the APB half of the command crossing leaves reset. The count below runs
  // one edge behind the synchroniser model, which leaves the design one edge to clear a registered READY.

  always @(posedge core_clk) core_reset_sync <= {core_reset_sync[0], core_rst_n};
  always @(posedge apb_clk) apb_reset_sync <= {apb_reset_sync[1:0], apb_rst_n};
  always @(posedge apb_clk) core_reset_apb_sync <= {core_reset_apb_sync[0], core_rst_n};

  // With test_mode = 1 every internal reset follows its pin, and the APB registers take their reset values at the first
  // APB edge that sees the pin low.
  wire core_in_reset = test_mode ? !core_rst_n : !core_reset_sync[1];
  wire apb_in_reset  = test_mode ? !apb_rst_n : !apb_reset_sync[1];
  wire apb_half_in_reset = apb_in_reset || (test_mode ? !core_rst_n : !core_reset_apb_sync[1]);
  wire apb_reset_acted = test_mode ? !apb_reset_sync[0] : !apb_reset_sync[2];

  always @(posedge apb_clk) begin
    if (apb_half_in_reset)
      apb_settled <= 0;
    else if (apb_settled < 1000)
      apb_settled <= apb_settled + 1;
  end

  function automatic real clear_of_edges(input real when);
    real moved;
    real phase;
    moved = when;
    for (int pass = 0; pass < 3; pass++) begin
      phase = moved - CORE_PHASE - core_period * $floor((moved - CORE_PHASE) / core_period);
      if (phase < 0.1 || phase > core_period - 0.1)
        moved = moved + 0.25;
      phase = moved - APB_PHASE - apb_period * $floor((moved - APB_PHASE) / apb_period);
      if (phase < 0.1 || phase > apb_period - 0.1)
        moved = moved + 0.3;
    end
    return moved;
  endfunction

  // Reset pulses keep both edges clear of core and APB clock edges, so the bench's synchroniser models stay exact.
  task automatic pulse_reset(input bit core, input bit apb, input real when, input real length);
    real fall;
    real rise;
    fall = clear_of_edges(when);
    rise = fall + length;
    if (fall < $realtime)
      fail($sformatf("reset placed in the past (%0.3f from %0.3f)", fall, when));
    fork
      begin
        #(fall - $realtime);
        if (core)
          core_rst_n = 1'b0;
        if (apb)
          apb_rst_n = 1'b0;
        #(rise - $realtime);
        if (core)
          core_rst_n = 1'b1;
        if (apb)
          apb_rst_n = 1'b1;
      end
    join_none
  endtask

  // CASE DATA
  string case_root = "tests/cases";
  string case_name = "";
  logic [31:0]  frame_info [0:2];
  logic [255:0] row_mem    [0:ROW_DEPTH-1];
  logic [63:0]  mv_mem     [0:MV_DEPTH-1];
  logic [63:0]  pix_mem    [0:PIX_DEPTH-1];
  int width       = 0;
  int height      = 0;
  int row_beats   = 0;
  int mv_beats    = 0;
  int pair_count  = 0;

  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string line;
    lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "/")
          break;
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") begin
          lines++;
          break;
        end
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic int motion_beats(input int w, input int h);
    int strips;
    int block_rows;
    int tiles;
    int tile_rows;
    int beats;
    strips = w / 64;
    block_rows = h / 8;
    tiles = (block_rows + 27) / 28;
    tile_rows = (block_rows + tiles - 1) / tiles;
    beats = 0;
    for (int k = 0; k < tiles; k++) begin
      int first;
      int last;
      first = k * tile_rows - 2;
      if (first < 0)
        first = 0;
      last = (k + 1) * tile_rows + 2;
      if (last > block_rows)
        last = block_rows;
      beats += 4 * (last - first);
    end
    return strips * beats;
  endfunction

  // ROW SOURCE
  int  row_index    = 0;
  int  row_idle     = 0;
  int  row_gap_mode = 0;                          // 0 none, 1 at most one idle cycle, 2 random gaps, 3 to 5 patterns
  int  row_missed   = 0;                          // cycles of row_ready without a beat since the last beat
  bit  row_open     = 1'b0;                       // a started frame still takes rows
  bit  row_seen     = 1'b0;                       // row_ready has been 1 since the last start
  bit  sources_on   = 1'b0;

  function automatic int gap_cycles(input int mode);
    int pick;
    if (mode == 1)
      return int'($urandom_range(0, 1));
    if (mode == 2) begin
      pick = int'($urandom_range(0, 99));
      if (pick < 55)
        return 0;
      if (pick < 90)
        return int'($urandom_range(1, 6));
      if (pick < 98)
        return int'($urandom_range(7, 40));
      return int'($urandom_range(41, 200));
    end
    return 0;
  endfunction

  // Fixed modes offer a beat in chosen core cycles and never look at ready: every other cycle in phase 0 (mode 3) or
  // phase 1 (mode 4), or one cycle in four (mode 5). The phase comes from core_cycle, so it does not restart at a beat.
  function automatic bit offered(input int mode, input longint cycle);
    case (mode)
      3:       return cycle % 2 == 0;
      4:       return cycle % 2 == 1;
      5:       return cycle % 4 == 0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string pattern_name(input int mode);
    case (mode)
      0:       return "always valid";
      3:       return "every other cycle in phase 0";
      4:       return "every other cycle in phase 1";
      5:       return "one cycle in four";
      default: return $sformatf("gap mode %0d", mode);
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (armed) begin
      if (row_ready && core_in_reset)
        fail("row_ready is 1 while the core is in reset");
      else if (row_ready && !row_open)
        fail($sformatf("row_ready is 1 while no frame takes rows (beat %0d of %0d)", row_index, row_beats));
      if (row_ready)
        row_seen = 1'b1;
      if (row_valid && row_ready)
        row_missed = 0;
      else if (row_ready)
        row_missed++;
      if (row_valid && row_ready) begin
        if (row_open && !core_in_reset) begin
          row_index++;
          if (row_index == row_beats)
            row_open = 1'b0;
        end
        row_idle = gap_cycles(row_gap_mode);
      end else if (row_idle > 0)
        row_idle--;
      else if (row_gap_mode == 2 && row_valid && $urandom_range(0, 15) == 0)
        row_idle = int'($urandom_range(1, 4));
      if (core_in_reset) begin
        row_index = 0;
        row_open = 1'b0;
        row_missed = 0;
      end
    end
    if (sources_on && row_idle == 0 && offered(row_gap_mode, core_cycle + 1)) begin
      row_valid <= 1'b1;
      if (row_index < row_beats)
        row_data <= row_mem[row_index];
      else
        row_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else
      row_valid <= 1'b0;
  end

  // MOTION SOURCE
  int  mv_index    = 0;
  int  mv_idle     = 0;
  int  mv_gap_mode = 0;
  int  mv_missed   = 0;
  bit  mv_open     = 1'b0;

  always @(posedge core_clk) begin
    if (armed) begin
      if (mv_ready && core_in_reset)
        fail("mv_ready is 1 while the core is in reset");
      else if (mv_ready && !mv_open)
        fail($sformatf("mv_ready is 1 while no frame takes motion (beat %0d of %0d)", mv_index, mv_beats));
      if (mv_valid && mv_ready)
        mv_missed = 0;
      else if (mv_ready)
        mv_missed++;
      if (mv_valid && mv_ready) begin
        if (mv_open && !core_in_reset) begin
          mv_index++;
          if (mv_index == mv_beats)
            mv_open = 1'b0;
        end
        mv_idle = gap_cycles(mv_gap_mode);
      end else if (mv_idle > 0)
        mv_idle--;
      else if (mv_gap_mode == 2 && mv_valid && $urandom_range(0, 15) == 0)
        mv_idle = int'($urandom_range(1, 4));
      if (core_in_reset) begin
        mv_index = 0;
        mv_open = 1'b0;
        mv_missed = 0;
      end
    end
    if (sources_on && mv_idle == 0 && offered(mv_gap_mode, core_cycle + 1)) begin
      mv_valid <= 1'b1;
      if (mv_index < mv_beats)
        mv_data <= mv_mem[mv_index];
      else
        mv_data <= {$urandom, $urandom};
    end else
      mv_valid <= 1'b0;
  end

  // OUTPUT SINK AND CHECKER
  int     pix_index       = 0;
  bit     pix_open        = 1'b0;
  bit     pix_checked     = 1'b1;                 // compare pairs with pixels.hex
  int     sink_mode       = 0;                    // 0 always ready, 1 random, 2 long stalls
  int     sink_free_pairs = 0;                    // pairs taken without back-pressure first
  int     sink_run        = 0;
  bit     sink_state      = 1'b1;
  bit     pix_held        = 1'b0;
  logic [63:0] pix_held_data = '0;
  int     frames_out      = 0;
  longint first_pair_cycle = 0;
  longint last_pair_cycle  = 0;
  longint last_pair_apb    = 0;
  real    last_pair_time   = 0.0;
  int     mismatches       = 0;
  int     gap_worst        = 0;                   // longest interval between two pairs of the frame
  int     gap_worst_pair   = 0;

  always @(posedge core_clk) begin
    if (armed) begin
      if (pix_valid && core_in_reset)
        fail("pix_valid is 1 while the core is in reset");
      if (pix_held && !core_in_reset) begin
        if (!pix_valid)
          fail($sformatf("pix_valid fell before pair %0d transferred", pix_index));
        else if (pix_data != pix_held_data)
          fail($sformatf("pix_data changed under back-pressure at pair %0d", pix_index));
      end
      if (pix_valid && pix_ready && !core_in_reset) begin
        if (!pix_open)
          fail($sformatf("pair transferred while no frame runs (%016h)", pix_data));
        else begin
          if (pix_checked && pix_data != pix_mem[pix_index]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s pair %0d (strip %0d row %0d pair %0d) is %016h, expected %016h", case_name,
                             pix_index, pix_index / (32 * height), (pix_index / 32) % height, pix_index % 32,
                             pix_data, pix_mem[pix_index]));
          end
          if (pix_index == 0) begin
            first_pair_cycle = core_cycle;
            gap_worst = 0;
          end else if (core_cycle - last_pair_cycle > gap_worst) begin
            gap_worst = int'(core_cycle - last_pair_cycle);
            gap_worst_pair = pix_index;
          end
          last_pair_cycle = core_cycle;
          pix_index++;
          if (pix_index == pair_count) begin
            pix_open = 1'b0;
            if (row_open || mv_open || row_ready || mv_ready)
              fail($sformatf("last pair out with %0d of %0d rows and %0d of %0d motion beats taken", row_index,
                             row_beats, mv_index, mv_beats));
            last_pair_time = $realtime;
            last_pair_apb = apb_cycle;
            frames_out++;
          end
        end
      end
      pix_held = pix_valid && !pix_ready;
      pix_held_data = pix_data;
      if (core_in_reset) begin
        pix_index = 0;
        pix_open = 1'b0;
        pix_held = 1'b0;
      end
    end
    if (!armed)
      pix_ready <= 1'b0;
    else if (sink_mode == 0 || pix_index < sink_free_pairs)
      pix_ready <= 1'b1;
    else if (sink_mode == 1)
      pix_ready <= ($urandom_range(0, 99) < 60);
    else begin
      if (sink_run == 0) begin
        sink_state = !sink_state;
        if (sink_state)
          sink_run = int'($urandom_range(1, 120));
        else if ($urandom_range(0, 9) == 0)
          sink_run = int'($urandom_range(100, 400));
        else
          sink_run = int'($urandom_range(1, 30));
      end
      sink_run--;
      pix_ready <= sink_state;
    end
  end

  // CROSSING BUS
  logic [511:0] xbus_seen [0:3];
  longint xbus_checked = 0;

  // The bus flip-flops are on scan chains, so a pair of stages that shifted is not compared.
  logic [1:0] scan_en_disp = 2'b00;             // scan_en at the two disp_clk edges before this one

  always @(posedge disp_clk) scan_en_disp <= {scan_en_disp[0], scan_en};

  always @(posedge disp_clk) begin
    if (disp_cycle > 3 && scan_en_disp == 2'b00) begin
      if (xbus_out != xbus_seen[(disp_cycle - 2) % 4])
        fail($sformatf("xbus_out differs from xbus_in two disp_clk edges earlier (bits %h)",
                       xbus_out ^ xbus_seen[(disp_cycle - 2) % 4]));
      xbus_checked++;
    end
    xbus_seen[disp_cycle % 4] = xbus_in;
  end

  int xbus_pattern = 0;                           // 0 random, 1 walking one

  always @(posedge disp_clk) begin
    if (xbus_pattern == 1)
      xbus_in <= 512'b1 << (disp_cycle % 512);
    else
      xbus_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // APB MONITOR
  int     irq_rises     = 0;
  int     irq_high_cycles = 0;                    // length of the latest apb_irq pulse
  longint irq_rise_apb  = 0;
  logic   irq_last      = 1'b0;
  bit     irq_en_model  = 1'b0;                   // IRQ_EN as the bench wrote it

  // The interrupt flip-flop holds scan data after an APB edge with scan_en = 1, so that edge's value is not judged.
  logic scan_en_apb = 1'b0;                       // scan_en at the APB edge before this one

  always @(posedge apb_clk) scan_en_apb <= scan_en;

  always @(posedge apb_clk) begin
    if (armed) begin
      if (apb_in_reset && apb_pready)
        fail("apb_pready is 1 while the APB logic is in reset");
      if (apb_in_reset && apb_reset_acted && !scan_en_apb && apb_irq)
        fail("apb_irq is 1 while the APB logic is in reset");
      if (apb_irq)
        irq_high_cycles++;
      if (apb_irq && !irq_last && !scan_en_apb) begin
        irq_high_cycles = 1;
        irq_rises++;
        irq_rise_apb = apb_cycle;
        if (!irq_en_model)
          fail("apb_irq rose while IRQ_EN is 0");
      end
      irq_last = apb_irq;
      if (apb_in_reset)
        irq_en_model = 1'b0;
    end
  end

  // APB MASTER
  bit          apb_request     = 1'b0;
  bit          apb_req_write   = 1'b0;
  logic [11:0] apb_req_address = '0;
  logic [31:0] apb_req_wdata   = '0;
  int          apb_status      = 0;               // 0 done, 1 pslverr, 2 abandoned
  logic [31:0] apb_rdata       = '0;
  longint      apb_access_apb  = 0;

  // The master looks for a request half a nanosecond after each APB edge and drives the bus 1 ns after the edge.
  // Outputs are sampled at the edge, so the bench never races the design. Like a master in the APB reset domain,
  // it abandons an access that meets the reset.
  initial begin
    @(posedge apb_clk);
    forever begin
      #(0.5);
      if (!apb_request) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        @(posedge apb_clk);
      end else begin
        #(0.5);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_req_write;
        apb_paddr = apb_req_address;
        apb_pwdata = apb_req_wdata;
        @(posedge apb_clk);
        #(1.0);
        apb_penable = 1'b1;
        @(posedge apb_clk);
        apb_access_apb = apb_cycle;
        if (apb_pready) begin
          apb_rdata = apb_prdata;
          apb_status = apb_pslverr ? 1 : 0;
          if (apb_req_write && apb_req_address == CTRL && apb_status == 0) begin
            irq_en_model = apb_req_wdata[1];
            if (apb_req_wdata[0] && apb_settled == 0)
              fail("START accepted while the APB half of the command crossing is in reset");
            else if (apb_req_wdata[0] && apb_settled < 3)
              fail($sformatf("START accepted %0d APB cycles after the command crossing left reset", apb_settled));
          end
        end else begin
          if (apb_rst_n && !apb_in_reset)
            fail($sformatf("APB access to 0x%03h took a wait state", apb_req_address));
          apb_status = 2;
        end
        #(0.2);
        apb_request = 1'b0;
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    apb_req_write = write;
    apb_req_address = address;
    apb_req_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  // Test code runs 0.2 ns after an APB edge, after the monitors of that edge.
  task automatic apb_wait(input int cycles);
    repeat (cycles) @(posedge apb_clk);
    #(0.2);
  endtask

  task automatic do_reg_write(input logic [11:0] address, input logic [31:0] data, input bit refused);
    apb_access(1'b1, address, data);
    if (apb_status == 2)
      fail($sformatf("write of 0x%08h to 0x%03h abandoned in reset", data, address));
    else if (apb_status != (refused ? 1 : 0))
      fail($sformatf("write of 0x%08h to 0x%03h gave pslverr %0d, expected %0d", data, address, apb_status, refused));
  endtask

  task automatic do_reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0);
    if (apb_status != 0)
      fail($sformatf("read of 0x%03h gave status %0d", address, apb_status));
    data = apb_rdata;
    if (address == STATUS && data[1] && apb_settled < 3)
      fail($sformatf("READY read 1 only %0d APB cycles after the command crossing left reset", apb_settled));
  endtask

  task automatic do_reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    do_reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
  endtask

  task automatic do_bad_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_access(write, address, data);
    if (apb_status != 1)
      fail($sformatf("%s of 0x%03h gave status %0d, expected pslverr", choose(write, "write", "read"), address,
                     apb_status));
    if (!write && apb_rdata != 0)
      fail($sformatf("refused read of 0x%03h returned 0x%08h", address, apb_rdata));
  endtask

  // FRAME CONTROL
  int  expected_count = 0;                        // FRAME_COUNT as the bench expects it
  int  latency_worst  = 0;
  bit  latency_read   = 1'b0;
  int  frame_latency  = 0;
  real frame_ppc      = 0.0;
  bit  frame_slow     = 1'b0;                     // fewer than 1.6 pixels per cycle
  real frame_start_time = 0.0;
  bit  frame_stopped  = 1'b0;

  task automatic do_load_case(input string name);
    string path;
    int lines;
    apb_wait(1);
    case_name = name;
    path = {case_root, "/", name, "/frame.hex"};
    if (count_lines(path) < 3) begin
      fail({"cannot read ", path});
      $finish;
      return;
    end
    $readmemh(path, frame_info);
    width = int'(frame_info[0]);
    height = int'(frame_info[1]);
    pair_count = int'(frame_info[2]);
    row_beats = 16 * (width / 64) * height;
    mv_beats = motion_beats(width, height);
    if (width < 64 || width > 2048 || width % 64 != 0 || height < 16 || height > 2048 || height % 8 != 0 ||
        pair_count != 32 * (width / 64) * height || row_beats > ROW_DEPTH || mv_beats > MV_DEPTH ||
        pair_count > PIX_DEPTH) begin
      fail($sformatf("%s: frame %0d x %0d with %0d pairs is not usable", path, width, height, pair_count));
      $finish;
      return;
    end
    path = {case_root, "/", name, "/rows.hex"};
    lines = count_lines(path);
    if (lines != row_beats) begin
      fail($sformatf("%s holds %0d beats, expected %0d", path, lines, row_beats));
      $finish;
      return;
    end
    $readmemh(path, row_mem, 0, row_beats - 1);
    path = {case_root, "/", name, "/motion.hex"};
    lines = count_lines(path);
    if (lines != mv_beats) begin
      fail($sformatf("%s holds %0d beats, expected %0d", path, lines, mv_beats));
      $finish;
      return;
    end
    $readmemh(path, mv_mem, 0, mv_beats - 1);
    path = {case_root, "/", name, "/pixels.hex"};
    lines = count_lines(path);
    if (lines != pair_count) begin
      fail($sformatf("%s holds %0d pairs, expected %0d", path, lines, pair_count));
      $finish;
      return;
    end
    $readmemh(path, pix_mem, 0, pair_count - 1);
    row_index = 0;
    mv_index = 0;
    pix_index = 0;
    pix_checked = 1'b1;
    sources_on = 1'b1;
  endtask

  task automatic open_streams();
    row_open = 1'b1;
    mv_open = 1'b1;
    pix_open = 1'b1;
    row_seen = 1'b0;
    frame_start_time = $realtime;
  endtask

  task automatic close_streams();
    row_open = 1'b0;
    mv_open = 1'b0;
    pix_open = 1'b0;
  endtask

  task automatic do_wait_ready(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 0;
    while (!status[1]) begin
      do_reg_read(STATUS, status);
      polls++;
      if (polls > limit) begin
        fail("STATUS.READY did not rise");
        return;
      end
    end
  endtask

  // Writes the loaded case's size and START, and says whether the start was accepted.
  task automatic do_start_frame(input bit irq_enable, input bit refused, output bit accepted);
    do_reg_write(FRAME_SIZE, (height << 16) | width, 1'b0);
    apb_access(1'b1, CTRL, START | (irq_enable ? IRQ_EN : 0));
    accepted = (apb_status == 0);
    if (accepted)
      open_streams();
    if (accepted == refused)
      fail($sformatf("START for %s gave status %0d", case_name, apb_status));
  endtask

  // The longest pause of a working frame is the sink's, at most 400 cycles, so a frame in which no stream has moved
  // for STALL_LIMIT cycles has stopped.
  task automatic do_wait_frame_out(input int target, input int limit_apb);
    int waited;
    int rows_seen;
    int motion_seen;
    int pairs_seen;
    longint moved_cycle;
    waited = 0;
    rows_seen = row_index;
    motion_seen = mv_index;
    pairs_seen = pix_index;
    moved_cycle = core_cycle;
    frame_stopped = 1'b0;
    while (frames_out < target && waited < limit_apb && !frame_stopped) begin
      apb_wait(1);
      waited++;
      if (row_index != rows_seen || mv_index != motion_seen || pix_index != pairs_seen) begin
        rows_seen = row_index;
        motion_seen = mv_index;
        pairs_seen = pix_index;
        moved_cycle = core_cycle;
      end else if (core_cycle - moved_cycle >= STALL_LIMIT)
        frame_stopped = 1'b1;
    end
    if (frame_stopped)
      fail({$sformatf("%s: frame stopped, no beat on any stream since core cycle %0d", case_name, moved_cycle),
            $sformatf(", %0d of %0d pairs, %0d of %0d rows, %0d of %0d motion beats", pix_index, pair_count,
                      row_index, row_beats, mv_index, mv_beats),
            $sformatf(", row_ready 1 in %0d cycles since the last row, mv_ready 1 in %0d since the last motion beat",
                      row_missed, mv_missed)});
    else if (frames_out < target)
      fail($sformatf("%s: no end of frame, %0d of %0d pairs, %0d of %0d rows, %0d of %0d motion beats", case_name,
                     pix_index, pair_count, row_index, row_beats, mv_index, mv_beats));
  endtask

  task automatic do_check_latency(input string what);
    logic [31:0] value;
    do_reg_read(LATENCY_MAX, value);
    frame_latency = int'(value[7:0]);
    if (value[31:8] != 0)
      fail($sformatf("%s: LATENCY_MAX reserved bits read 0x%08h", what, value));
    // The pipeline of the specification takes exactly 14 edges from issue to the output register.
    if (frame_latency != 14)
      fail($sformatf("%s: LATENCY_MAX is %0d, expected the pipeline's 14", what, frame_latency));
    latency_read = 1'b1;
    if (frame_latency > latency_worst)
      latency_worst = frame_latency;
  endtask

  // DONE is set within five APB cycles of the last pair, and apb_irq follows one cycle later.
  task automatic do_finish_frame(input bit irq_enable);
    logic [31:0] value;
    int polls;
    if (irq_enable) begin
      polls = 0;
      while (!apb_irq && polls < 12) begin
        apb_wait(1);
        polls++;
      end
      if (!apb_irq)
        fail($sformatf("%s: apb_irq did not rise after the last pair", case_name));
      else if (irq_rise_apb - last_pair_apb > 7)
        fail($sformatf("%s: apb_irq rose %0d APB cycles after the last pair", case_name,
                       irq_rise_apb - last_pair_apb));
    end else begin
      value = 0;
      polls = 0;
      while (!value[0] && polls < 6) begin
        do_reg_read(IRQ_STATUS, value);
        polls++;
      end
      if (!value[0])
        fail($sformatf("%s: DONE not set after the last pair", case_name));
      else if (apb_access_apb - last_pair_apb > 8)
        fail($sformatf("%s: DONE read %0d APB cycles after the last pair", case_name, apb_access_apb - last_pair_apb));
    end
    expected_count++;
    do_reg_expect(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "DONE after a frame");
    do_reg_expect(FRAME_COUNT, expected_count, 32'hFFFF_FFFF, "FRAME_COUNT after a frame");
    do_reg_expect(STATUS, READY, 32'hFFFF_FFFF, "STATUS after a frame");
    do_check_latency(case_name);
    do_reg_write(IRQ_STATUS, 32'h1, 1'b0);
    do_reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "DONE after W1C");
    apb_wait(1);
    if (apb_irq)
      fail("apb_irq stays 1 after DONE was cleared");
  endtask

  task automatic do_run_frame(input string name, input int row_gaps, input int mv_gaps, input int sink,
                           input bit irq_enable);
    bit accepted;
    do_load_case(name);
    row_gap_mode = row_gaps;
    mv_gap_mode = mv_gaps;
    sink_mode = sink;
    sink_free_pairs = (sink == 0) ? 0 : 64;
    do_wait_ready(20);
    do_start_frame(irq_enable, 1'b0, accepted);
    do_wait_frame_out(frames_out + 1, 40 * pair_count + 2000);
    if (frame_stopped)
      return;
    frame_ppc = 2.0 * pair_count / real'(last_pair_cycle - first_pair_cycle + 1);
    frame_slow = 10 * longint'(pair_count) < 8 * (last_pair_cycle - first_pair_cycle + 1);
    do_finish_frame(irq_enable);
    $display("frame %s %0dx%0d: %0d pairs in %0d cycles (%0.4f pixels per cycle), first pair %0d cycles after start, longest interval %0d cycles before pair %0d, LATENCY_MAX %0d",
             name, width, height, pair_count, last_pair_cycle - first_pair_cycle + 1, frame_ppc,
             first_pair_cycle - 1 - longint'($floor((frame_start_time - CORE_PHASE) / core_period)), gap_worst,
             gap_worst_pair,
             frame_latency);
  endtask

  // POWER-UP
  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(clear_of_edges(50.0) - $realtime);
    armed = 1'b1;
    #(clear_of_edges(100.0) - $realtime);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_wait(1);
  endtask

  // Finds the APB edge at which the APB logic leaves reset and reads STATUS with its setup in the cycle after it.
  task automatic do_first_access_after_reset(input string what);
    int waited;
    waited = 0;
    @(posedge apb_clk);
    while (!(apb_rst_n && (test_mode ? !apb_reset_sync[0] : apb_reset_sync[1:0] == 2'b01)) && waited < 100) begin
      @(posedge apb_clk);
      waited++;
    end
    do_reg_expect(STATUS, 32'h0, READY, {what, ": READY in the first cycle after reset"});
  endtask

  // TASK SERVER
  // The register and frame tasks run in one process, so each of them is built once however often it is called.
  localparam int DO_WRITE = 1;
  localparam int DO_READ = 2;
  localparam int DO_EXPECT = 3;
  localparam int DO_BAD_ACCESS = 4;
  localparam int DO_LOAD = 5;
  localparam int DO_WAIT_READY = 6;
  localparam int DO_START = 7;
  localparam int DO_WAIT_OUT = 8;
  localparam int DO_LATENCY = 9;
  localparam int DO_FINISH = 10;
  localparam int DO_RUN = 11;
  localparam int DO_FIRST_ACCESS = 12;

  int          server_command = 0;
  logic [11:0] server_address = '0;
  logic [31:0] server_value   = '0;
  logic [31:0] server_mask    = '0;
  int          server_number [0:2];
  bit          server_flag    = 1'b0;
  string       server_text    = "";

  initial begin
    forever begin
      wait (server_command != 0);
      case (server_command)
        DO_WRITE:        do_reg_write(server_address, server_value, server_flag);
        DO_READ:         do_reg_read(server_address, server_value);
        DO_EXPECT:       do_reg_expect(server_address, server_value, server_mask, server_text);
        DO_BAD_ACCESS:   do_bad_access(server_flag, server_address, server_value);
        DO_LOAD:         do_load_case(server_text);
        DO_WAIT_READY:   do_wait_ready(server_number[0]);
        DO_START:        do_start_frame(server_flag, server_number[0] != 0, server_flag);
        DO_WAIT_OUT:     do_wait_frame_out(server_number[0], server_number[1]);
        DO_LATENCY:      do_check_latency(server_text);
        DO_FINISH:       do_finish_frame(server_flag);
        DO_RUN:          do_run_frame(server_text, server_number[0], server_number[1], server_number[2], server_flag);
        DO_FIRST_ACCESS: do_first_access_after_reset(server_text);
        default:         fail($sformatf("unknown server command %0d", server_command));
      endcase
      server_command = 0;
    end
  end

  task automatic serve(input int command);
    server_command = command;
    wait (server_command == 0);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit refused);
    server_address = address;
    server_value = data;
    server_flag = refused;
    serve(DO_WRITE);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    server_address = address;
    serve(DO_READ);
    data = server_value;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    server_address = address;
    server_value = expected;
    server_mask = mask;
    server_text = what;
    serve(DO_EXPECT);
  endtask

  task automatic bad_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    server_flag = write;
    server_address = address;
    server_value = data;
    serve(DO_BAD_ACCESS);
  endtask

  task automatic load_case(input string name);
    server_text = name;
    serve(DO_LOAD);
  endtask

  task automatic wait_ready(input int limit);
    server_number[0] = limit;
    serve(DO_WAIT_READY);
  endtask

  task automatic start_frame(input bit irq_enable, input bit refused, output bit accepted);
    server_flag = irq_enable;
    server_number[0] = refused ? 1 : 0;
    serve(DO_START);
    accepted = server_flag;
  endtask

  task automatic wait_frame_out(input int target, input int limit_apb);
    server_number[0] = target;
    server_number[1] = limit_apb;
    serve(DO_WAIT_OUT);
  endtask

  task automatic check_latency(input string what);
    server_text = what;
    serve(DO_LATENCY);
  endtask

  task automatic finish_frame(input bit irq_enable);
    server_flag = irq_enable;
    serve(DO_FINISH);
  endtask

  task automatic run_frame(input string name, input int row_gaps, input int mv_gaps, input int sink,
                           input bit irq_enable);
    server_text = name;
    server_number[0] = row_gaps;
    server_number[1] = mv_gaps;
    server_number[2] = sink;
    server_flag = irq_enable;
    serve(DO_RUN);
  endtask

  task automatic first_access_after_reset(input string what);
    server_text = what;
    serve(DO_FIRST_ACCESS);
  endtask

  // TESTS
  task automatic test_workload();
    real ppc_worst;
    bit  slow;
    int  latency_frames [2];
    run_frame("workload", 0, 0, 0, 1'b1);
    ppc_worst = frame_ppc;
    slow = frame_slow;
    latency_frames[0] = frame_latency;
    run_frame("workload", 1, 1, 0, 1'b1);
    if (frame_ppc < ppc_worst)
      ppc_worst = frame_ppc;
    slow = slow || frame_slow;
    latency_frames[1] = frame_latency;
    $display("FIGURE pixels_per_cycle %0.4f", ppc_worst);
    if (slow)
      fail($sformatf("pixels_per_cycle %0.5f is below 1.6", ppc_worst));
    $display("workload: LATENCY_MAX %0d without gaps, %0d with gaps", latency_frames[0], latency_frames[1]);
  endtask

  task automatic test_stalls();
    run_frame("medium", 2, 2, 1, 1'b1);
    run_frame("medium", 2, 2, 2, 1'b0);
  endtask

  task automatic test_edges();
    run_frame("edges", 0, 0, 0, 1'b1);
    run_frame("edges", 2, 1, 2, 1'b1);
  endtask

  task automatic test_tile_edge();
    run_frame("tile_edge", 1, 2, 1, 1'b1);
  endtask

  // Sources that offer on a fixed pattern of cycles are inside the throughput promise, except at one cycle in four.
  // A stopped frame is dropped by a core reset so that the next pattern starts from idle.
  task automatic alternating_frame(input string name, input int row_gaps, input int mv_gaps);
    int failed;
    failed = errors;
    run_frame(name, row_gaps, mv_gaps, 0, 1'b1);
    if (frame_stopped) begin
      pulse_reset(1'b1, 1'b0, $realtime + 2.0, RESET_NS);
      apb_wait(10);
      wait_ready(20);
    end else if (frame_slow && row_gaps != 5 && mv_gaps != 5)
      fail($sformatf("%s: %0.4f pixels per cycle with rows %s and motion %s", name, frame_ppc,
                     pattern_name(row_gaps), pattern_name(mv_gaps)));
    $display("alternating %s: rows %s, motion %s, %s", name, pattern_name(row_gaps), pattern_name(mv_gaps),
             choose(errors == failed, "passed", choose(frame_stopped, "stopped", "failed")));
  endtask

  task automatic test_alternating();
    string frames [2];
    frames[0] = "small";
    frames[1] = "workload";
    foreach (frames[i]) begin
      // motion on a pattern
      alternating_frame(frames[i], 0, 3);
      alternating_frame(frames[i], 0, 4);

      // rows on a pattern
      alternating_frame(frames[i], 3, 0);
      alternating_frame(frames[i], 4, 0);
      alternating_frame(frames[i], 5, 0);
    end
  endtask

  // Asserts core_rst_n for its minimum time once a running frame has given stop_pair pairs.
  task automatic core_reset_mid_frame(input int stop_pair, input int sink);
    bit accepted;
    int rises;
    real fall;
    load_case("medium");
    row_gap_mode = 1;
    mv_gap_mode = 1;
    sink_mode = sink;
    sink_free_pairs = 0;
    wait_ready(20);
    start_frame(1'b1, 1'b0, accepted);
    while (pix_index < stop_pair)
      apb_wait(1);
    reg_expect(STATUS, BUSY | READY, 32'hFFFF_FFFF, "STATUS mid-frame");
    rises = irq_rises;
    fall = $realtime + 3.0;
    pulse_reset(1'b1, 1'b0, fall, RESET_NS);

    // start written while the core is in reset
    apb_wait(1);
    apb_access(1'b1, CTRL, START | IRQ_EN);
    if (apb_status != 1)
      fail($sformatf("START during core reset gave status %0d, expected pslverr", apb_status));

    // start in the first APB cycle after the core leaves reset
    @(posedge apb_clk);
    while (!core_rst_n || core_in_reset)
      @(posedge apb_clk);
    apb_access(1'b1, CTRL, START | IRQ_EN);
    if (apb_status != 1)
      fail($sformatf("START in the first APB cycle after core reset gave status %0d, expected pslverr", apb_status));
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS just after core reset");
    wait_ready(20);
    $display("core reset at pair %0d: READY read 1 with the command crossing %0d APB cycles out of reset", stop_pair,
             apb_settled);
    apb_wait(20);
    if (irq_rises != rises)
      fail("apb_irq rose for a dropped frame");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "DONE after a dropped frame");
    reg_expect(FRAME_COUNT, expected_count, 32'hFFFF_FFFF, "FRAME_COUNT after a dropped frame");
    reg_expect(CTRL, IRQ_EN, 32'hFFFF_FFFF, "CTRL kept through core reset");
    reg_expect(FRAME_SIZE, (height << 16) | width, 32'hFFFF_FFFF, "FRAME_SIZE kept through core reset");
    if (row_open || mv_open || pix_open)
      fail("frame not dropped by core reset");
  endtask

  task automatic test_core_reset();
    run_frame("small", 0, 0, 0, 1'b1);
    core_reset_mid_frame(1000, 0);
    core_reset_mid_frame(0, 0);
    core_reset_mid_frame(2048, 0);
    core_reset_mid_frame(int'($urandom_range(1, 3000)), 1);
    run_frame("small", 0, 0, 0, 1'b1);
    run_frame("small", 1, 2, 1, 1'b0);
  endtask

  // A frame runs on through an APB reset and is counted after it.
  task automatic apb_reset_mid_frame(input bit enable_again);
    bit accepted;
    int rises;
    load_case("medium");
    row_gap_mode = 1;
    mv_gap_mode = 1;
    sink_mode = 0;
    wait_ready(20);
    start_frame(1'b1, 1'b0, accepted);
    while (pix_index < 1500)
      apb_wait(1);
    pulse_reset(1'b0, 1'b1, $realtime + 4.0, RESET_NS);
    apb_wait(3);
    if (apb_irq)
      fail("apb_irq stays 1 in APB reset");
    apb_access(1'b0, STATUS, 0);
    if (apb_status != 2)
      fail("read during APB reset was answered");
    // BUSY crosses on a level synchroniser that the APB reset clears, so we judge it once READY is back.
    first_access_after_reset("APB reset");
    expected_count = 0;
    wait_ready(20);
    reg_expect(STATUS, BUSY | READY, 32'hFFFF_FFFF, "BUSY after APB reset during a frame");
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after APB reset");
    reg_expect(FRAME_SIZE, 32'h0, 32'hFFFF_FFFF, "FRAME_SIZE after APB reset");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after APB reset");
    reg_expect(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after APB reset");
    reg_expect(LATENCY_MAX, 32'h0, 32'hFFFF_FFFF, "LATENCY_MAX after APB reset");
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after APB reset");
    reg_write(FRAME_SIZE, (16 << 16) | 64, 1'b1);
    apb_access(1'b1, CTRL, START);
    if (apb_status != 1)
      fail("START while the frame from before the APB reset runs was accepted");
    rises = irq_rises;
    if (enable_again)
      reg_write(CTRL, IRQ_EN, 1'b0);
    wait_frame_out(frames_out + 1, 40 * pair_count + 2000);
    finish_frame(enable_again);
    if (!enable_again) begin
      if (irq_rises != rises)
        fail("apb_irq rose with IRQ_EN cleared by the APB reset");
      reg_write(IRQ_STATUS, 32'h1, 1'b0);
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    int rises;
    run_frame("small", 0, 0, 0, 1'b1);

    // leave DONE and the interrupt up from a finished frame
    load_case("small");
    wait_ready(20);
    reg_write(CTRL, IRQ_EN, 1'b0);
    begin
      bit accepted;
      start_frame(1'b1, 1'b0, accepted);
    end
    wait_frame_out(frames_out + 1, 40 * pair_count + 2000);
    apb_wait(8);
    expected_count++;
    if (!apb_irq)
      fail("apb_irq not up after a frame");
    reg_expect(FRAME_COUNT, expected_count, 32'hFFFF_FFFF, "FRAME_COUNT before APB reset");

    // reset with DONE set, then twice in mid-frame
    apb_reset_mid_frame(1'b0);
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "DONE cleared");
    rises = irq_rises;
    reg_write(IRQ_STATUS, 32'h1, 1'b0);
    apb_reset_mid_frame(1'b1);

    // no start comes from the resets themselves
    apb_wait(100);
    reg_expect(STATUS, READY, 32'hFFFF_FFFF, "STATUS idle after APB resets");
    reg_read(FRAME_COUNT, value);
    if (value != expected_count)
      fail($sformatf("FRAME_COUNT %0d, expected %0d", value, expected_count));
    run_frame("small", 1, 1, 1, 1'b1);
  endtask

  // One reset placed in the start command's transfer between clocks
  task automatic cdc_start_trial(input bit core, input real offset);
    bit accepted;
    int rises;
    real access_edge;
    real reset_end;
    load_case("small");
    row_gap_mode = 0;
    mv_gap_mode = 0;
    sink_mode = 0;
    wait_ready(20);
    reg_write(IRQ_STATUS, 32'h1, 1'b0);
    reg_write(CTRL, IRQ_EN, 1'b0);
    reg_write(FRAME_SIZE, (height << 16) | width, 1'b0);
    rises = irq_rises;
    row_seen = 1'b0;
    access_edge = $realtime + 6.0 * apb_period;
    pulse_reset(core, !core, access_edge + offset, RESET_NS);
    reset_end = clear_of_edges(access_edge + offset) + RESET_NS;
    apb_wait(4);
    apb_access(1'b1, CTRL, START | IRQ_EN);
    accepted = (apb_status == 0);
    if (accepted)
      open_streams();
    while ($realtime < reset_end + 2.0 * apb_period)
      apb_wait(1);
    apb_wait(20);
    if (core) begin
      if (row_open || mv_open || pix_open)
        fail("frame not dropped by core reset");
      if (irq_rises != rises)
        fail("apb_irq rose around a core reset at START");
      reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "DONE around a core reset at START");
      reg_expect(FRAME_COUNT, expected_count, 32'hFFFF_FFFF, "FRAME_COUNT around a core reset at START");
      $display("reset_cdc core reset at START + %0.1f ns: START %s, frame dropped", offset,
               choose(accepted, "accepted", "refused"));
    end else begin
      expected_count = 0;
      if (accepted && !row_seen) begin
        close_streams();
        reg_expect(STATUS, 32'h0, BUSY, "BUSY for a start lost in APB reset");
      end
      $display("reset_cdc APB reset at START + %0.1f ns: START %s, frame %s", offset,
               choose(accepted, "accepted", "refused"), choose(row_seen, "runs", "not started"));
      if (accepted && row_seen) begin
        reg_expect(STATUS, BUSY, BUSY, "BUSY for a frame running through APB reset");
        wait_frame_out(frames_out + 1, 40 * pair_count + 2000);
        finish_frame(1'b0);
      end else begin
        reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "DONE around an APB reset at START");
        reg_expect(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT around an APB reset at START");
      end
      if (irq_rises != rises)
        fail("apb_irq rose around an APB reset at START");
    end
  endtask

  // One reset placed in the frame-done transfer between clocks
  task automatic cdc_done_trial(input bit core, input real offset, input real to_last_pair);
    bit accepted;
    bit finished;
    int rises;
    int outs;
    real fall;
    real reset_end;
    logic [31:0] done;
    logic [31:0] count;
    load_case("small");
    row_gap_mode = 0;
    mv_gap_mode = 0;
    sink_mode = 0;
    wait_ready(20);
    reg_write(IRQ_STATUS, 32'h1, 1'b0);
    rises = irq_rises;
    outs = frames_out;
    reg_write(FRAME_SIZE, (height << 16) | width, 1'b0);
    fall = clear_of_edges($realtime + 2.0 * apb_period + to_last_pair + offset);
    pulse_reset(core, !core, fall, RESET_NS);
    reset_end = fall + RESET_NS;
    apb_access(1'b1, CTRL, START | IRQ_EN);
    if (apb_status != 0)
      fail("START refused in a reset trial");
    else
      open_streams();
    while ($realtime < reset_end + 2.0 * apb_period || (!core && pix_open))
      apb_wait(1);
    apb_wait(20);
    if (!core)
      wait_ready(20);
    finished = (frames_out != outs);
    reg_read(IRQ_STATUS, done);
    reg_read(FRAME_COUNT, count);
    if (core) begin
      if (pix_open || row_open || mv_open)
        fail("frame not dropped by core reset");
      if (!finished && done != 0)
        fail("DONE for a frame dropped by core reset");
      if (done > 1)
        fail($sformatf("IRQ_STATUS reads 0x%08h", done));
      if (count != expected_count + done)
        fail($sformatf("FRAME_COUNT %0d with DONE %0d, expected %0d before", count, done, expected_count));
      if (irq_rises - rises != int'(done[0]))
        fail($sformatf("apb_irq rose %0d times with DONE %0d", irq_rises - rises, done));
      expected_count = int'(count);
    end else begin
      if (!finished)
        fail("frame did not finish through an APB reset");
      if (last_pair_time > reset_end + 3.0 * apb_period && done != 1)
        fail("DONE not set for a frame finished after an APB reset");
      if (last_pair_time < fall - 8.0 * apb_period && done != 0)
        fail("DONE survived an APB reset");
      if (done > 1)
        fail($sformatf("IRQ_STATUS reads 0x%08h", done));
      if (count != done)
        fail($sformatf("FRAME_COUNT %0d with DONE %0d after an APB reset", count, done));
      if (irq_rises - rises > 1 || (irq_rises != rises && last_pair_time > fall))
        fail("apb_irq rose after the APB reset cleared IRQ_EN");
      if (done[0])
        check_latency("frame around an APB reset");
      expected_count = int'(count);
    end
    $display("reset_cdc %s reset at last pair + %0.1f ns: frame %s, DONE %0d", choose(core, "core", "APB"), offset,
             choose(finished, "finished", "dropped"), done);
  endtask

  task automatic test_reset_cdc();
    int  trials;
    real to_last_pair;
    real start_time;
    bit  accepted;
    trials = 24;
    void'($value$plusargs("trials=%d", trials));

    // time from the START access edge to the last pair of an undisturbed frame
    load_case("small");
    wait_ready(20);
    reg_write(FRAME_SIZE, (height << 16) | width, 1'b0);
    start_time = $realtime + 2.0 * apb_period;
    apb_access(1'b1, CTRL, START | IRQ_EN);
    open_streams();
    wait_frame_out(frames_out + 1, 40 * pair_count + 2000);
    to_last_pair = last_pair_time - start_time;
    finish_frame(1'b1);

    for (int i = 0; i < trials; i++)
      cdc_start_trial(1'b1, -45.0 + 80.0 * i / trials);
    for (int i = 0; i < trials; i++)
      cdc_done_trial(1'b1, -12.0 + 72.0 * i / trials, to_last_pair);
    for (int i = 0; i < trials; i++)
      cdc_start_trial(1'b0, -45.0 + 80.0 * i / trials);
    for (int i = 0; i < trials; i++)
      cdc_done_trial(1'b0, -80.0 + 140.0 * i / trials, to_last_pair);
    run_frame("small", 0, 0, 0, 1'b1);
  endtask

  // Both resets together from random traffic
  task automatic test_both_resets();
    bit accepted;
    real fall;
    int pick;
    int pairs;
    for (int round = 0; round < 6; round++) begin
      load_case("medium");
      row_gap_mode = 2;
      mv_gap_mode = 2;
      sink_mode = 1 + round % 2;
      sink_free_pairs = 0;
      wait_ready(20);
      start_frame(round != 1, 1'b0, accepted);
      fall = $realtime + real'($urandom_range(100, 9000)) + 0.5;
      pulse_reset(1'b1, 1'b1, fall, RESET_NS);
      pairs = 0;
      while ($realtime < fall) begin
        pairs = pix_index;
        pick = int'($urandom_range(0, 7));
        case (pick)
          0: apb_access(1'b1, CTRL, $urandom & ~START);
          1: apb_access(1'b1, IRQ_STATUS, $urandom);
          2: apb_access(1'b1, FRAME_SIZE, $urandom);
          3: apb_access(1'b0, 12'($urandom_range(0, 4095)), 0);
          4: apb_wait(int'($urandom_range(1, 5)));
          default: begin
            apb_access(1'b0, ID, 0);
            if (apb_status == 0 && apb_rdata != ID_VALUE)
              fail($sformatf("ID reads 0x%08h", apb_rdata));
          end
        endcase
      end
      first_access_after_reset("both resets");
      expected_count = 0;
      reg_expect(STATUS, 32'h0, BUSY, "BUSY after both resets");
      reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after both resets");
      reg_expect(FRAME_SIZE, 32'h0, 32'hFFFF_FFFF, "FRAME_SIZE after both resets");
      reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after both resets");
      reg_expect(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after both resets");
      reg_expect(LATENCY_MAX, 32'h0, 32'hFFFF_FFFF, "LATENCY_MAX after both resets");
      if (apb_irq)
        fail("apb_irq after both resets");
      $display("both resets at %0.1f ns, %0d pairs into the frame", fall, pairs);
      apb_wait(30);
      run_frame("small", 1, 1, 0, 1'b1);
    end
  endtask

  task automatic bad_size(input int w, input int h);
    bit accepted;
    logic [31:0] ctrl;
    reg_read(CTRL, ctrl);
    reg_write(FRAME_SIZE, (h << 16) | w, 1'b0);
    reg_expect(FRAME_SIZE, (h << 16) | w, 32'hFFFF_FFFF, "FRAME_SIZE holds a bad size");
    apb_access(1'b1, CTRL, START | (~ctrl & IRQ_EN));
    if (apb_status != 1)
      fail($sformatf("START with frame size %0d x %0d gave status %0d", w, h, apb_status));
    reg_expect(CTRL, ctrl, 32'hFFFF_FFFF, "CTRL after a refused START");
    reg_expect(STATUS, READY, 32'hFFFF_FFFF, "STATUS after a refused START");
  endtask

  // W1C writes of DONE complete every other APB cycle, so one of the two parities meets the DONE event.
  task automatic w1c_race_frame(input int parity);
    bit accepted;
    int rises;
    int outs;
    int writes;
    load_case("small");
    sink_mode = 0;
    row_gap_mode = 0;
    mv_gap_mode = 0;
    wait_ready(20);
    outs = frames_out;
    start_frame(1'b1, 1'b0, accepted);
    rises = irq_rises;
    while (pix_index < pair_count - 64)
      apb_wait(1);
    apb_wait(parity);
    writes = 0;
    while ((frames_out == outs || $realtime < last_pair_time + 12.0 * apb_period) && writes < 400) begin
      reg_write(IRQ_STATUS, 32'h1, 1'b0);
      writes++;
    end
    apb_wait(2);
    if (frames_out == outs)
      fail("race frame did not finish");
    if (irq_rises == rises)
      fail($sformatf("DONE was lost to a W1C write in the same cycle (write parity %0d)", parity));
    $display("W1C race, write parity %0d: apb_irq high for %0d APB cycles", parity, irq_high_cycles);
    expected_count++;
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "DONE cleared after the race");
    reg_expect(FRAME_COUNT, expected_count, 32'hFFFF_FFFF, "FRAME_COUNT after the race");
    check_latency("race frame");
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit accepted;
    int rises;

    // reset values
    first_access_after_reset("power-up");
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    reg_expect(FRAME_SIZE, 32'h0, 32'hFFFF_FFFF, "FRAME_SIZE reset value");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    reg_expect(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT reset value");
    reg_expect(LATENCY_MAX, 32'h0, 32'hFFFF_FFFF, "LATENCY_MAX reset value");
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    wait_ready(20);
    reg_expect(STATUS, READY, 32'hFFFF_FFFF, "STATUS when idle");

    // reserved bits and read-back
    reg_write(CTRL, 32'hFFFF_FFFE, 1'b0);
    reg_expect(CTRL, IRQ_EN, 32'hFFFF_FFFF, "CTRL reserved bits");
    reg_write(CTRL, 32'h0, 1'b0);
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "IRQ_EN cleared");
    reg_write(FRAME_SIZE, 32'hFFFF_FFFF, 1'b0);
    reg_expect(FRAME_SIZE, 32'h0FFF_0FFF, 32'hFFFF_FFFF, "FRAME_SIZE reserved bits");
    reg_write(FRAME_SIZE, 32'h0010_0040, 1'b0);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF, 1'b0);
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS W1C when clear");

    // read-only registers
    bad_access(1'b1, STATUS, 32'hFFFF_FFFF);
    bad_access(1'b1, FRAME_COUNT, 32'h1234_5678);
    bad_access(1'b1, LATENCY_MAX, 32'hFF);
    bad_access(1'b1, ID, 32'h0);
    reg_expect(STATUS, READY, 32'hFFFF_FFFF, "STATUS after a refused write");
    reg_expect(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after a refused write");
    reg_expect(LATENCY_MAX, 32'h0, 32'hFFFF_FFFF, "LATENCY_MAX after a refused write");
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");

    // unmapped and misaligned addresses
    bad_access(1'b0, 12'h01C, 0);
    bad_access(1'b0, 12'h020, 0);
    bad_access(1'b0, 12'h100, 0);
    bad_access(1'b0, 12'h800, 0);
    bad_access(1'b0, 12'hFFC, 0);
    bad_access(1'b0, 12'h001, 0);
    bad_access(1'b0, 12'h002, 0);
    bad_access(1'b0, 12'h003, 0);
    bad_access(1'b0, 12'h01A, 0);
    bad_access(1'b0, 12'h019, 0);
    bad_access(1'b1, 12'h01C, 32'hFFFF_FFFF);
    bad_access(1'b1, 12'hFFC, 32'hFFFF_FFFF);
    bad_access(1'b1, 12'h001, START | IRQ_EN);
    bad_access(1'b1, 12'h002, START | IRQ_EN);
    bad_access(1'b1, 12'h00A, 32'h0020_0080);
    bad_access(1'b1, 12'h009, 32'h0020_0080);
    bad_access(1'b1, 12'h00D, 32'h1);
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after misaligned writes");
    reg_expect(FRAME_SIZE, 32'h0010_0040, 32'hFFFF_FFFF, "FRAME_SIZE after misaligned writes");
    reg_expect(STATUS, READY, 32'hFFFF_FFFF, "no frame from a misaligned START");

    // bad frame sizes, one rule at a time
    bad_size(0, 16);
    bad_size(32, 16);
    bad_size(100, 16);
    bad_size(2112, 16);
    bad_size(4095, 16);
    bad_size(64, 0);
    bad_size(64, 8);
    bad_size(64, 20);
    bad_size(64, 2056);
    bad_size(64, 4095);
    bad_size(2048, 2052);
    reg_write(CTRL, 32'h0, 1'b0);
    bad_size(4032, 2048);

    // a frame, then IRQ_EN on and off with DONE set
    load_case("small");
    start_frame(1'b0, 1'b0, accepted);
    apb_access(1'b1, CTRL, START);
    if (apb_status != 1)
      fail("START while busy was accepted");
    reg_write(FRAME_SIZE, 32'h0040_0080, 1'b1);
    reg_expect(FRAME_SIZE, (height << 16) | width, 32'hFFFF_FFFF, "FRAME_SIZE written while busy");
    reg_expect(STATUS, BUSY | READY, 32'hFFFF_FFFF, "STATUS while busy");
    reg_write(CTRL, IRQ_EN, 1'b0);
    reg_expect(CTRL, IRQ_EN, 32'hFFFF_FFFF, "IRQ_EN written while busy");
    reg_write(CTRL, 32'h0, 1'b0);
    wait_frame_out(frames_out + 1, 40 * pair_count + 2000);
    apb_wait(8);
    expected_count++;
    if (apb_irq)
      fail("apb_irq with IRQ_EN 0");
    reg_expect(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "DONE");
    reg_expect(FRAME_COUNT, 32'h1, 32'hFFFF_FFFF, "FRAME_COUNT after one frame");
    check_latency("first frame");
    reg_read(LATENCY_MAX, value);
    if (int'(value) != frame_latency)
      fail("LATENCY_MAX changed while idle");
    reg_write(IRQ_STATUS, 32'h0, 1'b0);
    reg_expect(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "DONE after writing 0");
    rises = irq_rises;
    reg_write(CTRL, IRQ_EN, 1'b0);
    apb_wait(2);
    if (!apb_irq || irq_rises != rises + 1)
      fail("apb_irq did not follow IRQ_EN within two APB cycles");
    reg_write(CTRL, 32'h0, 1'b0);
    apb_wait(2);
    if (apb_irq)
      fail("apb_irq stays 1 with IRQ_EN 0");
    reg_write(CTRL, IRQ_EN, 1'b0);
    apb_wait(2);
    if (!apb_irq)
      fail("apb_irq did not return with IRQ_EN");
    reg_write(IRQ_STATUS, 32'h1, 1'b0);
    apb_wait(2);
    if (apb_irq)
      fail("apb_irq stays 1 after W1C");
    reg_write(CTRL, 32'h0, 1'b0);

    // start from DONE still set, with frames counted
    run_frame("small", 1, 0, 1, 1'b1);
    if (expected_count != 2)
      fail("frame count off");

    // DONE against W1C on both write parities
    w1c_race_frame(0);
    w1c_race_frame(1);

    // largest frame is accepted, then dropped by core reset
    load_case("small");
    wait_ready(20);
    sources_on = 1'b0;
    pix_checked = 1'b0;
    reg_write(FRAME_SIZE, (2048 << 16) | 2048, 1'b0);
    reg_write(CTRL, START, 1'b0);
    open_streams();
    reg_expect(STATUS, BUSY, BUSY, "BUSY with the largest frame");
    reg_write(FRAME_SIZE, (16 << 16) | 64, 1'b1);
    reg_expect(FRAME_SIZE, (2048 << 16) | 2048, 32'hFFFF_FFFF, "FRAME_SIZE kept while busy");
    pulse_reset(1'b1, 1'b0, $realtime + 2.0, RESET_NS);
    apb_wait(6);
    wait_ready(20);
    reg_expect(STATUS, READY, 32'hFFFF_FFFF, "idle after dropping the largest frame");
    reg_expect(FRAME_COUNT, expected_count, 32'hFFFF_FFFF, "FRAME_COUNT after a dropped frame");
    run_frame("small", 0, 0, 0, 1'b1);
  endtask

  task automatic test_xbus();
    longint checked;
    checked = xbus_checked;
    apb_wait(100);
    pulse_reset(1'b1, 1'b0, $realtime + 1.3, RESET_NS);
    apb_wait(20);
    pulse_reset(1'b0, 1'b1, $realtime + 2.7, RESET_NS);
    apb_wait(20);
    pulse_reset(1'b1, 1'b1, $realtime + 4.1, RESET_NS);
    xbus_pattern = 1;
    apb_wait(60);
    xbus_pattern = 0;
    run_frame("small", 0, 0, 0, 1'b1);
    pulse_reset(1'b1, 1'b1, $realtime + 3.3, 200.0);
    apb_wait(40);
    if (xbus_checked - checked < 2000)
      fail($sformatf("only %0d bus cycles checked", xbus_checked - checked));
    $display("xbus: %0d disp_clk cycles checked", xbus_checked - checked);
  endtask

  // TEST MODE
  // Drives a reset pin low between clock edges and judges the ports before the next edge, which only a reset that
  // bypasses its synchroniser can reach.
  task automatic pin_reset(input bit core, input bit apb, input real length, input string what);
    real fall;
    real rise;
    fall = clear_of_edges($realtime);
    #(fall - $realtime);
    if (core)
      core_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    #(0.05);
    if (test_mode && core && (row_ready || mv_ready || pix_valid))
      fail($sformatf("%s: row_ready %0d, mv_ready %0d, pix_valid %0d just after core_rst_n fell", what, row_ready,
                     mv_ready, pix_valid));
    if (test_mode && apb && apb_pready)
      fail({what, ": apb_pready is 1 just after apb_rst_n fell"});
    rise = clear_of_edges(fall + length);
    #(rise - $realtime);
    if (core)
      core_rst_n = 1'b1;
    if (apb)
      apb_rst_n = 1'b1;
    #(0.05);
    if (test_mode && apb && !apb_pready)
      fail({what, ": apb_pready is 0 just after apb_rst_n rose"});
  endtask

  // Waits for a core edge after which every port in the mask shows 1, and returns 0.3 ns after that edge.
  task automatic wait_ports(input bit want_mv, input bit want_row, input bit want_pix, input string what);
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      #(0.3);
      waited++;
    end while (!((mv_ready || !want_mv) && (row_ready || !want_row) && (pix_valid || !want_pix)) && waited < 20000);
    if (waited >= 20000)
      fail({what, ": the ports never showed the wanted transfer"});
  endtask

  // Core reset in test mode while the block takes motion, or while it gives pixels
  task automatic test_mode_core_reset(input bit in_motion);
    bit accepted;
    int rises;
    string what;
    what = choose(in_motion, "test-mode core reset in motion load", "test-mode core reset in output");
    load_case("medium");
    row_gap_mode = 0;
    mv_gap_mode = 0;
    sink_mode = 0;
    sink_free_pairs = 0;
    wait_ready(20);
    start_frame(1'b1, 1'b0, accepted);
    rises = irq_rises;
    if (in_motion)
      wait_ports(1'b1, 1'b0, 1'b0, what);
    else begin
      while (pix_index < 1200)
        apb_wait(1);
      wait_ports(1'b0, 1'b1, 1'b1, what);
    end
    $display("%s at %0.3f ns: mv_ready %0d, row_ready %0d, pix_valid %0d before the pin fell", what, $realtime,
             mv_ready, row_ready, pix_valid);
    pin_reset(1'b1, 1'b0, RESET_NS, what);

    // start in the first APB cycle after the pin rose
    @(posedge apb_clk);
    apb_access(1'b1, CTRL, START | IRQ_EN);
    if (apb_status != 1)
      fail($sformatf("%s: START in the first APB cycle after reset gave status %0d, expected pslverr", what,
                     apb_status));
    wait_ready(20);
    apb_wait(20);
    if (row_open || mv_open || pix_open)
      fail({what, ": frame not dropped"});
    if (irq_rises != rises)
      fail({what, ": apb_irq rose for a dropped frame"});
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": DONE"});
    reg_expect(FRAME_COUNT, expected_count, 32'hFFFF_FFFF, {what, ": FRAME_COUNT"});
    reg_expect(CTRL, IRQ_EN, 32'hFFFF_FFFF, {what, ": CTRL"});
  endtask

  task automatic test_test_mode();
    bit accepted;
    real access_edge;
    real shift_end;

    // both resets, then a frame
    pin_reset(1'b1, 1'b1, RESET_NS, "test-mode resets");
    first_access_after_reset("test-mode resets");
    run_frame("small", 0, 0, 0, 1'b1);

    // core reset in a motion load and in the output
    test_mode_core_reset(1'b1);
    test_mode_core_reset(1'b0);

    // A start whose access ends after core_rst_n fell meets the APB half already in reset, so it is refused.
    load_case("small");
    wait_ready(20);
    reg_write(FRAME_SIZE, (height << 16) | width, 1'b0);
    apb_wait(1);
    access_edge = $realtime - 0.2 + 2.0 * apb_period;
    pulse_reset(1'b1, 1'b0, access_edge - 3.0, RESET_NS);
    apb_access(1'b1, CTRL, START | IRQ_EN);
    if (apb_status != 1)
      fail($sformatf("START with core_rst_n low since 3 ns before its access edge gave status %0d", apb_status));
    apb_wait(8);
    wait_ready(20);
    reg_expect(STATUS, READY, 32'hFFFF_FFFF, "STATUS after a start refused in test-mode core reset");

    // APB reset in test mode while a frame runs on
    load_case("medium");
    wait_ready(20);
    start_frame(1'b1, 1'b0, accepted);
    while (pix_index < 1000)
      apb_wait(1);
    pin_reset(1'b0, 1'b1, RESET_NS, "test-mode APB reset");
    first_access_after_reset("test-mode APB reset");
    expected_count = 0;
    wait_ready(20);
    reg_expect(STATUS, BUSY | READY, 32'hFFFF_FFFF, "BUSY after a test-mode APB reset during a frame");
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a test-mode APB reset");
    reg_expect(FRAME_SIZE, 32'h0, 32'hFFFF_FFFF, "FRAME_SIZE after a test-mode APB reset");
    reg_expect(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after a test-mode APB reset");
    wait_frame_out(frames_out + 1, 40 * pair_count + 2000);
    finish_frame(1'b0);

    // Scan shift under both resets. The shifted state is then cleared by the resets with scan_en low.
    fork
      pin_reset(1'b1, 1'b1, 300.0, "test-mode resets around a shift");
      begin
        #(clear_of_edges($realtime + 20.0) - $realtime);
        scan_en = 1'b1;
        shift_end = clear_of_edges($realtime + 200.0);
        while ($realtime < shift_end) begin
          scan_in = 16'($urandom);
          #(1.0);
        end
        #(clear_of_edges($realtime) - $realtime);
        scan_en = 1'b0;
        scan_in = '0;
      end
    join
    first_access_after_reset("test-mode resets after a shift");
    expected_count = 0;
    reg_expect(STATUS, 32'h0, BUSY, "BUSY after a shift and both resets");
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a shift and both resets");
    reg_expect(FRAME_SIZE, 32'h0, 32'hFFFF_FFFF, "FRAME_SIZE after a shift and both resets");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a shift and both resets");
    reg_expect(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after a shift and both resets");
    reg_expect(LATENCY_MAX, 32'h0, 32'hFFFF_FFFF, "LATENCY_MAX after a shift and both resets");
    run_frame("small", 1, 1, 1, 1'b1);

    // back to functional mode, changed under both resets
    fork
      pin_reset(1'b1, 1'b1, 2.0 * RESET_NS, "return to functional mode");
      begin
        #(clear_of_edges($realtime + 30.0) - $realtime);
        test_mode = 1'b0;
      end
    join
    first_access_after_reset("functional mode after test mode");
    expected_count = 0;
    run_frame("small", 0, 0, 0, 1'b1);
  endtask

  // RUN
  string test_name = "";
  int    seed = 1;
  real   watchdog_ns = 400000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    test_mode = (test_name == "test_mode");
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    power_up();
    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "edges":       test_edges();
      "tile_edge":   test_tile_edge();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "reset_cdc":   test_reset_cdc();
      "both_resets": test_both_resets();
      "apb":         test_apb();
      "xbus":        test_xbus();
      "test_mode":   test_test_mode();
      "alternating": test_alternating();
      default:       fail({"unknown test '", test_name, "'"});
    endcase
    apb_wait(10);
    if (latency_read)
      $display("FIGURE latency_cycles %0d", latency_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors and %0d pixel mismatches in test %s", errors, mismatches, test_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
