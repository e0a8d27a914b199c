// ===========================================================================
// gfc_capture_2k_tb.sv : unit check of the release 2.0 header buffer
// ===========================================================================

`timescale 1ns / 1ps

`define MACRO0 dut.g_macro[0].u_sram.u_macro
`define MACRO1 dut.g_macro[1].u_sram.u_macro

module gfc_capture_2k_tb;

  // ==========================================================================
  // Module under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        s2_valid = 1'b0;
  logic [12:1] s2_res_i = '0;
  logic [12:1] s2_res_q = '0;
  logic        s2_frame_start = 1'b0;
  logic [1:0]  s2_header_mode = '0;
  logic        output_muted = 1'b0;
  logic        history_filled = 1'b1;
  logic        est_enable = 1'b1;
  logic        hold = 1'b0;
  logic        estimator_idle = 1'b1;
  logic        capture_active;
  logic        capture_begin;
  logic        capture_discard;
  logic        window_done;
  logic        read_request = 1'b0;
  logic [10:0] read_address = '0;
  logic [23:0] read_word;

  gfc_capture dut (.*);

  always #5.511 clk = ~clk;

  // ==========================================================================
  // Packing by word phase
  // ==========================================================================

  localparam int         ROW_STEP    [4] = '{0, 0, 1, 2};
  localparam int         OFFSET      [4] = '{0, 24, 16, 8};
  localparam logic [3:0] FIRST_MASK  [4] = '{4'b0111, 4'b1000, 4'b1100, 4'b1110};
  localparam logic [3:0] SECOND_MASK [4] = '{4'b0000, 4'b0011, 4'b0001, 4'b0000};

  // Header modes 1 to 3
  localparam int HEADER_SAMPLES [4] = '{0, 840, 1190, 1890};
  localparam int WINDOW_START   [4] = '{0, 330, 0, 868};
  localparam int LAST_WORD      [4] = '{0, 509, 1189, 1021};
  localparam int LAST_ROW       [4] = '{0, 382, 892, 766};

  // Macro addresses of each mode's last word, typed in from the packing
  // rules rather than computed, so that the general check is not the only
  // one to judge them.
  localparam int LAST_ADDRESS_1 [4] = '{0, 190, 445, 382};
  localparam int LAST_ADDRESS_0 [4] = '{0, 191, 446, 383};

  localparam int ROWS = 1024;

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors       = 0;
  int shown        = 0;
  int edge_number  = 0;
  int current_mode = 0;
  int items  [string];
  int misses [string];

  function automatic void fail(string check, string text);
    errors++;
    if (misses.exists(check))
      misses[check]++;
    else
      misses[check] = 1;
    if (shown < 60) begin
      shown++;
      $display("ERROR %s: %s (edge %0d, %0t)", check, text, edge_number, $realtime);
    end
  endfunction

  function automatic void count(string check);
    if (items.exists(check))
      items[check]++;
    else
      items[check] = 1;
  endfunction

  // ==========================================================================
  // Reference memory
  // ==========================================================================

  // Row r is bits 32 r to 32 r + 31 of the buffer, in macro r mod 2 at
  // address r div 2. Word w is bits 24 w to 24 w + 23.
  logic [31:0] model_row  [ROWS];
  logic [31:0] before_row [ROWS];
  logic [23:0] written    [int];

  function automatic logic [31:0] macro_row(int row);
    if (row % 2 == 0)
      return `MACRO0.mem[row / 2];
    else
      return `MACRO1.mem[row / 2];
  endfunction

  function automatic logic [23:0] model_word(int word);
    logic [23:0] value;
    for (int j = 0; j < 24; j++) begin
      int position;
      position = 24 * word + j;
      value[j] = model_row[position / 32][position % 32];
    end
    return value;
  endfunction

  function automatic void model_write(int word, logic [23:0] value);
    for (int j = 0; j < 24; j++) begin
      int position;
      position = 24 * word + j;
      model_row[position / 32][position % 32] = value[j];
    end
  endfunction

  // Known contents in both macros and in the model
  function automatic void fill_pattern(int seed);
    for (int row = 0; row < ROWS; row++) begin
      logic [31:0] value;
      value = 32'hC3A5_0F69 ^ (row * 32'h9E37_79B1) ^ (seed * 32'h0101_0101);
      model_row[row] = value;
      if (row % 2 == 0)
        `MACRO0.mem[row / 2] = value;
      else
        `MACRO1.mem[row / 2] = value;
    end
  endfunction

  function automatic void compare_memory(string check, string when);
    int wrong;
    wrong = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (macro_row(row) !== model_row[row]) begin
        wrong++;
        if (wrong <= 4)
          fail(check, $sformatf("%s: row %0d (macro %0d address %0d) holds %h, expected %h",
                                when, row, row % 2, row / 2, macro_row(row), model_row[row]));
      end
    end
    if (wrong > 4)
      fail(check, $sformatf("%s: %0d rows differ in all", when, wrong));
    count(check);
  endfunction

  // ==========================================================================
  // Expected accesses
  // ==========================================================================

  typedef struct {
    bit          write;
    int          word;
    logic [23:0] data;
  } access_t;

  // Keyed by the clock edge at which the macros take the access (c + 2)
  access_t     access_at [int];
  int          rows_due  [int][$];
  int          read_word_at [int];
  logic [23:0] read_value_at [int];

  int macro_edges    [2] = '{0, 0};
  int access_edges   [2] = '{0, 0};
  int expected_edges [2] = '{0, 0};
  int scan_edges     [2] = '{0, 0};
  int reset_edges    [2] = '{0, 0};
  int phase_writes   [4] = '{0, 0, 0, 0};
  int phase_reads    [4] = '{0, 0, 0, 0};
  bit reset_seen     = 1'b1;
  bit scan_seen      = 1'b0;

  always @(posedge `MACRO0.clk0) macro_edges[0]++;
  always @(posedge `MACRO1.clk0) macro_edges[1]++;

  // Reset or scan shift in the low phase before an edge opens the gates
  always @(negedge rst_n) reset_seen = 1'b1;
  always @(negedge clk) begin
    if (!rst_n)
      reset_seen = 1'b1;
    scan_seen = scan_en;
  end

  // --------------------------------------------------------------------------
  // Pins of one macro at the edge that it took
  // --------------------------------------------------------------------------

  typedef struct {
    logic        csb;
    logic        web;
    logic [3:0]  wmask;
    logic [8:0]  addr;
    logic [31:0] din;
  } taken_t;

  function automatic taken_t taken(int macro);
    taken_t pins;
    if (macro == 0) begin
      pins.csb   = `MACRO0.csb0_reg;
      pins.web   = `MACRO0.web0_reg;
      pins.wmask = `MACRO0.wmask0_reg;
      pins.addr  = `MACRO0.addr0_reg;
      pins.din   = `MACRO0.din0_reg;
    end else begin
      pins.csb   = `MACRO1.csb0_reg;
      pins.web   = `MACRO1.web0_reg;
      pins.wmask = `MACRO1.wmask0_reg;
      pins.addr  = `MACRO1.addr0_reg;
      pins.din   = `MACRO1.din0_reg;
    end
    return pins;
  endfunction

  function automatic logic [31:0] rotate_left(logic [31:0] value, int bits);
    if (bits == 0)
      return value;
    return (value << bits) | (value >> (32 - bits));
  endfunction

  // --------------------------------------------------------------------------
  // One access against section 11.2
  // --------------------------------------------------------------------------

  function automatic void check_access(access_t access, int edges [2]);
    int          phase;
    int          first_row;
    int          first;
    logic [1:0]  select;
    logic [8:0]  address [2];
    logic [3:0]  mask    [2];
    logic [31:0] data;
    taken_t      pins;
    string       what;
    int          rows [$];

    phase     = access.word % 4;
    first_row = 3 * (access.word / 4) + ROW_STEP[phase];
    first     = first_row % 2;

    select        = '0;
    select[first] = 1'b1;
    if (phase == 1 || phase == 2)
      select[1 - first] = 1'b1;

    address[1]     = 9'(first_row / 2);
    address[0]     = 9'((first_row + 1) / 2);
    mask[first]     = FIRST_MASK[phase];
    mask[1 - first] = SECOND_MASK[phase];
    data            = rotate_left({8'h00, access.data}, OFFSET[phase]);

    what = $sformatf("%s of word %0d (phase %0d, row %0d)", access.write ? "write" : "read",
                     access.word, phase, first_row);

    for (int macro = 0; macro < 2; macro++) begin
      pins = taken(macro);
      if (select[macro]) begin
        expected_edges[macro]++;
        if (edges[macro] != 1)
          fail("clock", $sformatf("%s: macro %0d saw %0d clock edges, expected 1", what, macro, edges[macro]));
        if (pins.csb !== 1'b0)
          fail("pins", $sformatf("%s: macro %0d took csb0=%b, expected 0", what, macro, pins.csb));
        if (pins.web !== !access.write)
          fail("pins", $sformatf("%s: macro %0d took web0=%b, expected %b", what, macro, pins.web, !access.write));
        if (pins.addr !== address[macro])
          fail("pins", $sformatf("%s: macro %0d took address %0d, expected %0d", what, macro, pins.addr, address[macro]));
        if (access.write && pins.wmask !== mask[macro])
          fail("pins", $sformatf("%s: macro %0d took mask %b, expected %b", what, macro, pins.wmask, mask[macro]));
        if (access.write && pins.din !== data)
          fail("pins", $sformatf("%s: macro %0d took data %h, expected %h", what, macro, pins.din, data));
      end else begin
        if (edges[macro] != 0)
          fail("clock", $sformatf("%s: macro %0d saw %0d clock edges, expected none", what, macro, edges[macro]));
        if (edges[macro] != 0 && pins.csb !== 1'b1)
          fail("pins", $sformatf("%s: macro %0d was selected, expected only macro %0d", what, macro, first));
      end
    end
    count("pins");
    count("clock");

    check_bounds(access, edges);

    if (access.write) begin
      phase_writes[phase]++;
      model_write(access.word, access.data);
      written[access.word] = access.data;
      if (rows_due.exists(edge_number + 1))
        rows = rows_due[edge_number + 1];
      rows.push_back(first_row);
      if (select == 2'b11)
        rows.push_back(first_row + 1);
      rows_due[edge_number + 1] = rows;
    end else begin
      phase_reads[phase]++;
      read_word_at[edge_number + 2]  = access.word;
      read_value_at[edge_number + 2] = model_word(access.word);
    end
  endfunction

  // --------------------------------------------------------------------------
  // First and last words against the capacity table
  // --------------------------------------------------------------------------

  function automatic void check_bounds(access_t access, int edges [2]);
    taken_t pins [2];
    int     last;
    pins[0] = taken(0);
    pins[1] = taken(1);
    last    = LAST_WORD[current_mode];

    if (access.word == 0) begin
      if (edges[0] != 1 || edges[1] != 0 || pins[0].csb !== 1'b0 || pins[0].addr !== 9'd0
          || (access.write && pins[0].wmask !== 4'b0111))
        fail("bounds", $sformatf("word 0: macro edges %0d and %0d, macro 0 csb0=%b address %0d mask %b", edges[0],
                                 edges[1], pins[0].csb, pins[0].addr, pins[0].wmask));
      count("bounds");
    end

    if (current_mode != 0 && access.word == last) begin
      if (edges[0] != 1 || edges[1] != 1 || pins[0].csb !== 1'b0 || pins[1].csb !== 1'b0)
        fail("bounds", $sformatf("last word %0d: macro edges %0d and %0d, csb0 %b and %b, expected both selected",
                                 last, edges[0], edges[1], pins[0].csb, pins[1].csb));
      if (pins[1].addr !== 9'(LAST_ADDRESS_1[current_mode]) || pins[0].addr !== 9'(LAST_ADDRESS_0[current_mode]))
        fail("bounds", $sformatf("last word %0d: macros 1 and 0 took addresses %0d and %0d, expected %0d and %0d",
                                 last, pins[1].addr, pins[0].addr, LAST_ADDRESS_1[current_mode],
                                 LAST_ADDRESS_0[current_mode]));
      if (access.write && (pins[1].wmask !== 4'b1000 || pins[0].wmask !== 4'b0011))
        fail("bounds", $sformatf("last word %0d: macros 1 and 0 took masks %b and %b, expected 1000 and 0011", last,
                                 pins[1].wmask, pins[0].wmask));
      count("bounds");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Every edge, 2 ns after it
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    int     edges [2];
    int     rows [$];
    taken_t pins [2];
    edge_number++;
    #2;
    edges = macro_edges;
    macro_edges = '{0, 0};
    pins[0] = taken(0);
    pins[1] = taken(1);

    if (access_at.exists(edge_number)) begin
      check_access(access_at[edge_number], edges);
      access_at.delete(edge_number);
      access_edges[0] += edges[0];
      access_edges[1] += edges[1];
    end else if (scan_seen) begin
      for (int macro = 0; macro < 2; macro++) begin
        scan_edges[macro] += edges[macro];
        if (edges[macro] != 1)
          fail("scan", $sformatf("macro %0d saw %0d clock edges with scan_en high, expected 1", macro, edges[macro]));
      end
      count("scan");
    end else if (reset_seen) begin
      for (int macro = 0; macro < 2; macro++) begin
        reset_edges[macro] += edges[macro];
        if (edges[macro] != 1)
          fail("reset", $sformatf("macro %0d saw %0d clock edges in reset, expected 1", macro, edges[macro]));
        if (edges[macro] != 0 && pins[macro].csb !== 1'b1)
          fail("reset", $sformatf("macro %0d selected at an edge in reset", macro));
      end
      count("reset");
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (edges[macro] != 0)
          fail("clock", $sformatf("macro %0d saw %0d clock edges with no access due (csb0=%b)", macro,
                                  edges[macro], pins[macro].csb));
      end
    end
    reset_seen = !rst_n;

    // Rows written at the edge before
    if (rows_due.exists(edge_number)) begin
      rows = rows_due[edge_number];
      foreach (rows[index]) begin
        int row;
        row = rows[index];
        if (macro_row(row) !== model_row[row])
          fail("rows", $sformatf("row %0d (macro %0d address %0d) holds %h after its write, expected %h",
                                 row, row % 2, row / 2, macro_row(row), model_row[row]));
        count("rows");
      end
      rows_due.delete(edge_number);
    end

    // Read data four edges after the request
    if (read_word_at.exists(edge_number)) begin
      if (read_word !== read_value_at[edge_number])
        fail("capture", $sformatf("read of word %0d gave %h, expected %h", read_word_at[edge_number],
                                  read_word, read_value_at[edge_number]));
      count("capture");
      read_word_at.delete(edge_number);
      read_value_at.delete(edge_number);
    end
  end

  // Port 1 off, and no select or write enable in reset
  always @(negedge clk) begin
    if (`MACRO0.csb1 !== 1'b1 || `MACRO1.csb1 !== 1'b1 || `MACRO0.clk1 !== 1'b0 || `MACRO1.clk1 !== 1'b0
        || `MACRO0.addr1 !== 9'd0 || `MACRO1.addr1 !== 9'd0)
      fail("port1", $sformatf("port 1 not held off: csb1 %b %b, clk1 %b %b, addr1 %0d %0d",
                              `MACRO0.csb1, `MACRO1.csb1, `MACRO0.clk1, `MACRO1.clk1, `MACRO0.addr1, `MACRO1.addr1));
    if (!rst_n && edge_number > 0) begin
      if (`MACRO0.csb0 !== 1'b1 || `MACRO1.csb0 !== 1'b1)
        fail("reset", $sformatf("select in reset: csb0 %b %b", `MACRO0.csb0, `MACRO1.csb0));
      if (`MACRO0.web0 !== 1'b1 || `MACRO1.web0 !== 1'b1)
        fail("reset", $sformatf("write enable in reset: web0 %b %b", `MACRO0.web0, `MACRO1.web0));
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  bit release_due = 1'b0;

  // Inputs change 1 ns after an edge. A pending reset release comes first,
  // as from the synchronizer.
  task automatic next_cycle();
    @(posedge clk);
    #1;
    if (release_due) begin
      rst_n = 1'b1;
      release_due = 1'b0;
    end
    s2_valid       = 1'b0;
    s2_frame_start = 1'b0;
    s2_header_mode = 2'($urandom);
    s2_res_i       = 12'($urandom);
    s2_res_q       = 12'($urandom);
    read_request   = 1'b0;
    read_address   = 11'($urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  // Asserted at the given time after the edge; accesses not yet taken by
  // the macros and read words not yet loaded are cancelled.
  task automatic assert_reset(realtime after_edge);
    int later [$];
    #(after_edge - 1.0);
    rst_n = 1'b0;
    foreach (access_at[key])
      if (key > edge_number)
        later.push_back(key);
    foreach (read_word_at[key])
      if (key > edge_number)
        later.push_back(key);
    foreach (later[index]) begin
      access_at.delete(later[index]);
      read_word_at.delete(later[index]);
      read_value_at.delete(later[index]);
    end
  endtask

  // Requests of every kind arrive while in reset
  task automatic traffic_in_reset(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      next_cycle();
      s2_valid       = (cycle % 6 == 0);
      s2_frame_start = (cycle == 0);
      s2_header_mode = 2'd2;
      read_request   = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // One header through the writer's port
  // --------------------------------------------------------------------------

  // A reset is asserted after the request of word reset_word has been
  // loaded and before the macros take it.
  task automatic capture(int mode, int reset_word = -1);
    int last;
    int done_count;
    last       = LAST_WORD[mode];
    done_count = 0;
    current_mode = mode;
    before_row = model_row;
    written.delete();

    for (int sample = 0; sample < HEADER_SAMPLES[mode]; sample++) begin
      next_cycle();
      s2_valid       = 1'b1;
      s2_frame_start = (sample == 0);
      s2_header_mode = 2'(mode);
      if (sample >= WINDOW_START[mode]) begin
        access_t access;
        access.write = 1'b1;
        access.word  = sample - WINDOW_START[mode];
        access.data  = {s2_res_q, s2_res_i};
        access_at[edge_number + 2] = access;
      end
      #1;
      if (capture_discard !== 1'b0)
        fail("capture", $sformatf("capture_discard at header sample %0d of mode %0d", sample, mode));
      if (window_done === 1'b1)
        done_count++;
      if (window_done !== (sample == HEADER_SAMPLES[mode] - 1 && reset_word < 0))
        fail("capture", $sformatf("window_done=%b at header sample %0d of mode %0d", window_done, sample, mode));
      if (reset_word >= 0 && sample - WINDOW_START[mode] == reset_word) begin
        next_cycle();
        assert_reset(2.5);
        return;
      end
      for (int gap = 0; gap < 5; gap++) begin
        next_cycle();
        #1;
        if (window_done !== 1'b0 || capture_discard !== 1'b0)
          fail("capture", $sformatf("window_done=%b capture_discard=%b between samples", window_done, capture_discard));
      end
    end
    if (done_count != 1)
      fail("capture", $sformatf("mode %0d window ended with %0d window_done pulses", mode, done_count));
    idle(4);
    count("capture");
  endtask

  // Rows of the window against the words written, and the rows above it
  // against what they held before
  task automatic check_window(int mode);
    int          last;
    int          top;
    logic [31:0] row_value;
    last = LAST_WORD[mode];
    top  = LAST_ROW[mode];
    compare_memory("rows", $sformatf("after the mode %0d window", mode));

    if (written.size() != last + 1)
      fail("capture", $sformatf("mode %0d: %0d words written, expected %0d", mode, written.size(), last + 1));

    // Row 0: word 0 in bytes 0 to 2, word 1's low byte in byte 3
    row_value = macro_row(0);
    if (row_value !== {written[1][7:0], written[0]})
      fail("bounds", $sformatf("mode %0d: row 0 holds %h, expected %h", mode, row_value, {written[1][7:0], written[0]}));

    // Highest row: the last word's upper two bytes, then the old bytes
    row_value = macro_row(top);
    if (row_value !== {before_row[top][31:16], written[last][23:8]})
      fail("bounds", $sformatf("mode %0d: highest row %0d holds %h, expected %h", mode, top, row_value,
                               {before_row[top][31:16], written[last][23:8]}));
    if (macro_row(top - 1)[31:24] !== written[last][7:0])
      fail("bounds", $sformatf("mode %0d: row %0d byte 3 holds %h, expected the last word's %h", mode, top - 1,
                               macro_row(top - 1)[31:24], written[last][7:0]));
    for (int row = top + 1; row < ROWS; row++)
      if (macro_row(row) !== before_row[row]) begin
        fail("bounds", $sformatf("mode %0d: row %0d above the window changed to %h", mode, row, macro_row(row)));
        break;
      end
    count("bounds");
  endtask

  // --------------------------------------------------------------------------
  // Reads as the estimator makes them
  // --------------------------------------------------------------------------

  // Back-to-back requests at consecutive addresses, with samples passing
  // outside a capture. A reset is asserted 7 ns after the edge that loads
  // the request of reset_word, in the low phase before the macros take it.
  task automatic read_pass(int first, int last, int reset_word = -1);
    for (int word = first; word <= last; word++) begin
      next_cycle();
      s2_valid     = (word % 6 == 0);
      read_request = 1'b1;
      read_address = 11'(word);
      begin
        access_t access;
        access.write = 1'b0;
        access.word  = word;
        access.data  = 'x;
        access_at[edge_number + 2] = access;
      end
      if (reset_word >= 0 && word == reset_word) begin
        next_cycle();
        assert_reset(7.0);
        return;
      end
    end
    idle(6);
  endtask

  task automatic random_reads(int reads, int last);
    for (int index = 0; index < reads; index++) begin
      next_cycle();
      if ($urandom_range(7) != 0) begin
        access_t access;
        access.write = 1'b0;
        access.word  = $urandom_range(last);
        access.data  = 'x;
        read_request = 1'b1;
        read_address = 11'(access.word);
        access_at[edge_number + 2] = access;
      end
    end
    idle(6);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // A reset held from time zero has no edge to act on, so it is
    // asserted at 1 ns.
    fill_pattern(1);
    #1;
    rst_n = 1'b0;
    idle(4);
    release_due = 1'b1;
    idle(8);

    // PN945, then PN420 over it without a new pattern
    $display("capture-2k: PN945 window");
    capture(3);
    check_window(3);
    read_pass(0, LAST_WORD[3]);
    $display("capture-2k: PN420 window over PN945");
    capture(1);
    check_window(1);
    read_pass(0, LAST_WORD[1]);

    $display("capture-2k: PN595 window");
    fill_pattern(2);
    capture(2);
    check_window(2);
    read_pass(0, LAST_WORD[2]);
    random_reads(2000, LAST_WORD[2]);

    // Reset in a capture, then a PN595 frame start in the first cycle
    $display("capture-2k: reset in a PN945 capture");
    fill_pattern(3);
    capture(3, 300);
    traffic_in_reset(13);
    compare_memory("reset", "in reset after 300 words of PN945");
    release_due = 1'b1;
    capture(2);
    check_window(2);
    read_pass(0, LAST_WORD[2]);

    // Reset in a read pass, then a read in the first cycle
    $display("capture-2k: reset in a read pass");
    read_pass(0, LAST_WORD[2], 600);
    traffic_in_reset(9);
    compare_memory("reset", "in reset during a read pass");
    release_due = 1'b1;
    read_pass(0, LAST_WORD[2]);
    compare_memory("reset", "after the read pass");

    // Scan shift opens both gates
    $display("capture-2k: scan_en");
    idle(2);
    scan_en = 1'b1;
    idle(16);
    scan_en = 1'b0;
    idle(8);

    finish_run();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_run();
    string checks [7] = '{"capture", "pins", "rows", "bounds", "clock", "reset", "scan"};

    if (access_at.size() != 0 || read_word_at.size() != 0 || rows_due.size() != 0)
      fail("capture", $sformatf("%0d accesses, %0d read words and %0d row checks never came due",
                                access_at.size(), read_word_at.size(), rows_due.size()));

    // Edges outside reset and scan against the accesses that select each macro
    for (int macro = 0; macro < 2; macro++) begin
      $display("capture-2k: clock: macro %0d saw %0d edges for %0d accesses, %0d in scan shift and %0d in reset",
               macro, access_edges[macro], expected_edges[macro], scan_edges[macro], reset_edges[macro]);
      if (access_edges[macro] != expected_edges[macro])
        fail("clock", $sformatf("macro %0d saw %0d edges at its %0d accesses", macro, access_edges[macro],
                                expected_edges[macro]));
    end
    for (int phase = 0; phase < 4; phase++) begin
      $display("capture-2k: phase %0d: %0d writes and %0d reads checked", phase, phase_writes[phase], phase_reads[phase]);
      if (phase_writes[phase] == 0 || phase_reads[phase] == 0)
        fail("pins", $sformatf("no access of phase %0d was checked", phase));
    end

    foreach (checks[index]) begin
      string check;
      check = checks[index];
      $display("capture-2k: %s: %0d items, %0d errors", check, items.exists(check) ? items[check] : 0,
               misses.exists(check) ? misses[check] : 0);
      if (!items.exists(check))
        fail(check, "nothing was checked");
    end

    if (errors == 0) begin
      $display("CAPTURE-2K PASS: %0d edges checked", edge_number);
      $finish;
    end else begin
      $display("CAPTURE-2K FAIL: %0d errors", errors);
      $error("capture-2k bench failed");
      $finish;
    end
  endtask

  initial begin
    #5ms;
    fail("capture", "time-out");
    $display("CAPTURE-2K FAIL: time-out");
    $error("capture-2k bench timed out");
    $finish;
  end

endmodule
