# ============================================================================
# tb.patch : late-change cases and checks in both benches
# ============================================================================
--- a/tb/efg_tb.sv
+++ b/tb/efg_tb.sv
@@ -19,6 +19,7 @@
   localparam int          MAX_BEATS      = 128 * ROW_BEATS;
   localparam int          MAX_EXPECT     = 24576;
   localparam int          MAX_STROBES    = 32;
+  localparam int          READY_WINDOWS  = 8;
   localparam int          APB_TIMEOUT    = 200;
   localparam int          BAND_TIMEOUT   = 40000;
   localparam int          MAX_MESSAGES   = 30;
@@ -120,6 +121,7 @@
   // ==========================================================================
   string       test_name       = "";
   string       case_name       = "";
+  string       case_dir        = "tests/cases";
   int          errors          = 0;
   int unsigned seed            = 1;
   logic [31:0] rng_state       = 32'h1234_5678;
@@ -499,6 +501,12 @@
     end else if (ready_mode == 2) begin
       mf_ready = ready_lfsr[0] || cycle >= ready_b;
       ready_lfsr = (ready_lfsr >> 1) ^ (ready_lfsr[0] ? 16'hB400 : 16'h0000);
+    end else if (ready_mode == 3) begin
+      mf_ready = 1'b1;
+      for (int w = 0; w < int'(ready_a); w++) begin
+        if (cycle >= longint'(stim[16 + 2 * w]) && cycle < longint'(stim[17 + 2 * w]))
+          mf_ready = 1'b0;
+      end
     end else begin
       mf_ready = 1'b1;
     end
@@ -755,7 +763,7 @@
     longint end_cycle;
     logic [31:0] status;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_dir, "/", name, "/"};
     file = $fopen({folder, "stim.hex"}, "r");
     if (file == 0) begin
       fail($sformatf("case %s not found", folder));
@@ -770,7 +778,8 @@
     strobes      = int'(stim[1]);
     end_cycle    = longint'(stim[13]);
     expect_count = int'(stim[14]);
-    if (rows * ROW_BEATS > MAX_BEATS || expect_count > MAX_EXPECT || strobes > 4) begin
+    if (rows * ROW_BEATS > MAX_BEATS || expect_count > MAX_EXPECT || strobes > 4 ||
+        (stim[10] == 3 && stim[11] > READY_WINDOWS)) begin
       fail($sformatf("case %s is larger than the bench holds", name));
       return;
     end
@@ -1558,14 +1567,20 @@
       test_name = "workload";
     if (!$value$plusargs("case=%s", case_name))
       case_name = test_name;
+    void'($value$plusargs("case_dir=%s", case_dir));
     if ($value$plusargs("seed=%d", seed))
       rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
     $display("test %s, core_clk period %0.3f ns", test_name, core_period);
 
-    // Two runs take two more cases, each case from its own power-up
+    // Three runs take further cases, each case from its own power-up
     case (test_name)
-      "workload", "conflict_free", "latency", "backpressure", "restart", "anchor_wrap", "high_base":
+      "workload", "conflict_free", "latency", "restart", "anchor_wrap", "high_base", "hysteresis":
         run_case(case_name);
+      "backpressure": begin
+        run_case(case_name);
+        if (case_name == "backpressure")
+          run_case("hysteresis");
+      end
       "clamp": begin
         run_case(case_name);
         run_case("steep");
--- a/tb/efg_issue_tb.sv
+++ b/tb/efg_issue_tb.sv
@@ -14,6 +14,8 @@
   localparam int  MAX_CYCLES  = 16000;
   localparam int  RESET_EDGES = 4;
   localparam real DRIVE_DELAY = 1.0;
+  localparam int  RESUME_FREE = 8;
+  localparam int  IDLE_CYCLES = 20;
 
   // ==========================================================================
   // Case file lines
@@ -149,6 +151,7 @@
   // Checks
   // ==========================================================================
   string case_name = "workload";
+  string case_dir  = "tests/cases";
   int    cycles    = 0;
   bit    failed    = 1'b0;
 
@@ -208,13 +211,75 @@
   endfunction
 
   // ==========================================================================
+  // Stop rule
+  // ==========================================================================
+  // The bench keeps its own stopped state from the driven FIFO count, so a
+  // lane issued against the rule fails even where the case files agree.
+  bit rule_stopped = 1'b0;
+  bit rule_stop    = 1'b0;
+  bit resume_check = 1'b0;
+  bit levels       = 1'b0;
+  int idle_run     = 0;
+  int last_count   = 0;
+  int resumes      = 0;
+  int visits [2][STOP_FREE-1:RESUME_FREE];
+
+  // Stop in the decision cycle, from the count before the edge
+  function automatic void stop_decision();
+    int free;
+    free = FIFO_DEPTH - int'(drive.fifo_count);
+    rule_stop = free < STOP_FREE || (rule_stopped && free < RESUME_FREE);
+    resume_check = rule_stopped && !rule_stop && free == RESUME_FREE && idle_run >= IDLE_CYCLES;
+    if (drive.band_active && free >= STOP_FREE - 1 && free <= RESUME_FREE)
+      visits[rule_stopped][free]++;
+    idle_run = (rule_stop && int'(drive.fifo_count) <= last_count) ? idle_run + 1 : 0;
+    last_count = int'(drive.fifo_count);
+    rule_stopped = rule_stop;
+  endfunction
+
+  // Lanes registered at the edge that ends that cycle
+  function automatic void check_stop(input issue_out_t line);
+    if (rule_stop && issued != '0)
+      fail(line, "issued while stopped", 64'(issued), 64'(0));
+    if (resume_check && issued != '0)
+      resumes++;
+  endfunction
+
+  // Free levels 5 to 8 in both states and a resume after an idle stop
+  function automatic void check_levels();
+    string text;
+    bit    missing;
+    text = "";
+    missing = resumes == 0;
+    for (int state = 0; state < 2; state++) begin
+      for (int free = STOP_FREE - 1; free <= RESUME_FREE; free++) begin
+        text = {text, $sformatf(" %0d", visits[state][free])};
+        missing |= visits[state][free] == 0;
+      end
+    end
+    $display("cycles at 5 to 8 free, running then stopped:%s; resumes at %0d free after %0d idle cycles: %0d",
+             text, RESUME_FREE, IDLE_CYCLES, resumes);
+    if (missing) begin
+      $display("BENCH FAIL case %s does not reach every free level in both states and resume after an idle stop",
+               case_name);
+      failed = 1'b1;
+    end
+  endfunction
+
+  // ==========================================================================
   // Trace cases
   // ==========================================================================
   task automatic run_trace();
     string      folder;
     issue_out_t line;
 
-    folder = {"tests/cases/", case_name, "/"};
+    void'($value$plusargs("case_dir=%s", case_dir));
+    levels = $test$plusargs("levels");
+    folder = {case_dir, "/", case_name, "/"};
+    for (int state = 0; state < 2; state++) begin
+      for (int free = STOP_FREE - 1; free <= RESUME_FREE; free++)
+        visits[state][free] = 0;
+    end
     for (int i = 0; i < MAX_CYCLES; i++) begin
       stimulus[i] = '0;
       expected[i] = '0;
@@ -242,14 +307,20 @@
       @(negedge clk);
       if (i < cycles)
         check_decision(issue_out_t'(expected[i]));
-      if (i > 0)
+      if (i > 0) begin
         check_registers(issue_out_t'(expected[i - 1]));
+        check_stop(issue_out_t'(expected[i - 1]));
+      end
+      if (i < cycles)
+        stop_decision();
       if (failed)
         break;
       @(posedge clk);
       #(DRIVE_DELAY);
     end
 
+    if (!failed && levels)
+      check_levels();
     if (!failed) begin
       line = issue_out_t'(expected[cycles - 1]);
       $display("case %s, %0d cycles compared up to cycle %0d", case_name, cycles, line.cycle);
--- a/tb/run_issue_bench.sh
+++ b/tb/run_issue_bench.sh
@@ -13,6 +13,8 @@
   "+case=workload"
   "+case=conflict_free"
   "+case=backpressure"
+  "+case=hysteresis +levels"
+  "+case=backpressure_toggle +levels"
   "+case=clamp"
   "+case=stress"
   "+case=steep"
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,14 +19,16 @@
 case files. A watchdog ends a run after 6 ms of simulated time.
 
 Runs that use a case read ``tests/cases/<name>/`` (``+case=`` selects another
-folder). The run ``clamp`` then runs the cases ``steep`` and ``anchor_wrap``,
-and ``base_rows`` the cases ``stress`` and ``high_base``, each from a new
-power-up. ``+test=anchor_wrap`` and ``+test=high_base`` run one of those cases
-alone. For each case the bench loads the tile set over APB into set 1,
-commits it, waits 120 core cycles and then starts cycle 0. Every word taken
-is compared with ``expect.hex``, both its contents and the cycle at which it
-is taken. After the end cycle every expected word must have arrived and every
-beat of the bitmap must have been accepted.
+folder, and ``+case_dir=`` another folder in place of ``tests/cases``). The
+run ``clamp`` then runs the cases ``steep`` and ``anchor_wrap``,
+``base_rows`` the cases ``stress`` and ``high_base``, and ``backpressure``
+the case ``hysteresis``, each from a new power-up. ``+test=anchor_wrap`` and
+``+test=high_base`` run one of those cases alone. For each case the bench
+loads the tile set over APB into set 1, commits it, waits 120 core cycles and
+then starts cycle 0. Every word taken is compared with ``expect.hex``, both
+its contents and the cycle at which it is taken. After the end cycle every
+expected word must have arrived and every beat of the bitmap must have been
+accepted.
 
 The other runs build their own tile set (no clamps, slopes of both signs)
 and a random bitmap, and compare each word in order with mirror states
@@ -62,7 +64,8 @@
 ``+test=workload``                                 Case ``workload``; prints ``row_overhead_pct``
 ``+test=conflict_free``                            Case ``conflict_free``; prints ``conflict_free_extra_cycles``
 ``+test=latency``                                  Case ``latency``; prints ``first_state_cycles``
-``+test=backpressure``                             Case ``backpressure`` (mf_ready low over a window)
+``+test=backpressure``                             Case ``backpressure`` (mf_ready low over a window), then
+                                                   case ``hysteresis`` (5 to 8 free entries, each held idle)
 ``+test=clamp``                                    Case ``clamp``, then CLAMP_X and CLAMP_Y set, kept by a write
                                                    of 0 and cleared one at a time by W1C, then cases ``steep``
                                                    and ``anchor_wrap`` (a window at word 127)
@@ -204,6 +207,16 @@
 off for this case, because the displacement unit keeps that promise in the
 block and the case breaks it on purpose.
 
+The bench also applies the stop rule of the late change to the driven FIFO
+count, with its own stopped state, and fails a run in which lanes are
+issued in a cycle that the rule stops. With ``+levels`` it counts the
+cycles of the band at 5, 6, 7 and 8 free entries, running and stopped, and
+the cycles in which issue resumes at exactly 8 free after at least 20
+stopped cycles without a push. The run fails unless each of the eight
+counts and the resume count is above 0. The runs ``+case=hysteresis
++levels`` (mf_ready low in windows) and ``+case=backpressure_toggle
++levels`` (pseudo-random mf_ready) use it.
+
 Note that the sign-off mutation check changes only the complete ``efg``, so
 this bench adds to coverage but catches no mutant. Every mutant must be
 caught by ``efg_tb``.
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -357,6 +357,53 @@
     return case
 
 
+class FreeLevel(Exception):
+    pass
+
+
+def free_entries(case, cycle):
+    def observe(n, efg):
+        if n == cycle:
+            raise FreeLevel(model.FIFO_DEPTH - efg.fifo.count())
+    try:
+        model.run_case(case, observe=observe)
+    except FreeLevel as level:
+        return level.args[0]
+    raise model.ModelError(f"case ends before cycle {cycle}")
+
+
+def case_hysteresis(rng):
+    # Tile rows 0 and 1 issue a word every cycle, so the FIFO fills exactly.
+    # Tile row 2 is steep and issues about one word in two cycles, so the FIFO
+    # runs empty after a stop and the resume level shows at the port.
+    words_per_tile_row = 2 * model.TILES_PER_ROW
+    tiles = identity_tiles(rng)[:2 * words_per_tile_row] + steep_y_tiles(rng)[2 * words_per_tile_row:]
+    case = model.Case(tiles=tiles, beats=random_bitmap(rng, 32))
+    probe = model.run_case(case)
+    strobe = resident_edge(probe, 32) + 40
+    case.strobes = [(strobe, 0)]
+    case.ready_mode = 3
+    probe = model.run_case(case)
+    steep_row = next(n for n, word in enumerate(probe.trace)
+                     if word >> 127 and (word >> 122) & 31 >= 2 * model.TILE_HEIGHT + 1)
+
+    # mf_ready is low in each window and high for one cycle per pop before it,
+    # with the pops chosen from the model's FIFO level at the window's end.
+    # Free entries 5, 6, 7 and 8 each follow an idle stop, then 7 and 8
+    # straight from a full FIFO, and 6 before a drain on the steep rows.
+    steps = [(strobe + 300, None, 40), (None, 5, 24), (None, 6, 24), (None, 7, 24), (None, 8, 40),
+             (None, 7, 24), (steep_row + 20, None, 60), (None, 6, 24)]
+    high = 0
+    for start, free, length in steps:
+        low = start if start is not None else high + free - free_entries(case, high)
+        if low < high:
+            raise model.ModelError(f"no pops reach {free} free entries at cycle {high}")
+        high = low + length
+        case.ready_windows.append((low, high))
+        case.ready_a = len(case.ready_windows)
+    return case
+
+
 def case_high_base(rng):
     rows = 40
     base = 65504
@@ -399,6 +446,7 @@
     ("restart",             case_restart),
     ("stress",              case_stress),
     ("steep",               case_steep),
+    ("hysteresis",          case_hysteresis),
     ("high_base",           case_high_base),
     ("anchor_wrap",         case_anchor_wrap),
 ]
--- a/tests/gen_issue_cases.py
+++ b/tests/gen_issue_cases.py
@@ -14,7 +14,8 @@
 from gen_cases import model
 
 HEADER       = "// generated by tests/gen_issue_cases.py"
-CASES        = ["workload", "conflict_free", "backpressure", "clamp", "stress", "steep", "anchor_wrap"]
+CASES        = ["workload", "conflict_free", "backpressure", "clamp", "stress", "steep", "anchor_wrap",
+                "hysteresis", "backpressure_toggle"]
 LEAD_CYCLES  = 8
 TAIL_CYCLES  = 6
 MAX_CYCLES   = 16000
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -33,6 +33,12 @@
                        row 0, which follows a carried group at the tile seam
                        at mirror 1888
 backpressure_toggle    The same tiles with pseudo-random ``mf_ready``
+hysteresis             ``mf_ready`` low in eight windows, so that 5, 6, 7
+                       and 8 entries are free for 24 idle cycles each while
+                       issue is stopped, then 7 and 8 straight from a full
+                       FIFO, on tile rows 0 and 1 of ``conflict_free``; then
+                       6 free before a drain on steep tiles in tile row 2,
+                       where the FIFO runs empty
 clamp                  Tiles reaching ``Y = B-1``, ``B+31`` and beyond,
                        ``X = -1``, ``-1.5``, ``2047.5`` and beyond, and
                        thresholds 0, 1, 3840 and 4095, with the bitmap stream
@@ -103,13 +109,15 @@
 1        Strobe count, 0 to 4
 2 to 9   Four pairs of strobe cycle and ``step_index``; unused pairs are 0
 10       Ready mode: 0 always high, 1 low in cycles ``a`` to ``b-1``,
-         2 pseudo-random
-11, 12   ``a`` and ``b``
+         2 pseudo-random, 3 low in the windows of lines 16 to 31
+11, 12   ``a`` and ``b``; in mode 3 ``a`` is the window count, 1 to 8
 13       End cycle. Comparison stops here, and every expected word must have
          arrived.
 14       Expected word count
 15       Beat index (a multiple of 256) that carries ``bm_tuser`` again and
          starts a second bitmap, or 0 for none
+16, 17   Mode 3 only: first and last-plus-one cycle of ``mf_ready`` low,
+         then one such pair for each further window
 =======  ====================================================================
 
 In ready mode 2 the register ``s`` starts at ``a`` (16 bits, nonzero). In
@@ -177,8 +185,8 @@
 --------------------------
 
 The cases ``workload``, ``conflict_free``, ``backpressure``, ``clamp``,
-``stress``, ``steep`` and ``anchor_wrap`` also hold the files of the issue
-controller bench.
+``stress``, ``steep``, ``anchor_wrap``, ``hysteresis`` and
+``backpressure_toggle`` also hold the files of the issue controller bench.
 Each has one band. Line ``i`` covers cycle ``n``, from eight cycles before
 the band start to six cycles after the band end. ``issue_in.hex`` holds the
 inputs of ``efg_issue`` as the registers show them before edge ``n``, and
@@ -231,9 +239,10 @@
 ``python3 tests/gen_cases.py`` regenerates every case, and
 ``python3 tests/gen_cases.py <name>`` one case. ``python3 model/efg_model.py
 tests/cases/<name>`` reruns the model on an existing folder and rewrites its
-``expect.hex``, ``trace.hex`` and ``figures.txt``. The option
-``--late-change`` applies the stop rule with the resume level of eight
-entries. From Python, ``efg_model.run_case`` runs any ``efg_model.Case``.
+``expect.hex``, ``trace.hex`` and ``figures.txt``. The model applies the
+stop rule of the late change, which resumes at eight free entries, and the
+option ``--base-rule`` that of the base revision. From Python,
+``efg_model.run_case`` runs any ``efg_model.Case``.
 ``python3 tests/gen_issue_cases.py`` rewrites the issue controller files
 from the case builders of ``tests/gen_cases.py``.
 
