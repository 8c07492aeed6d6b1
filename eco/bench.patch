--- a/tb/mti_tb.sv
+++ b/tb/mti_tb.sv
@@ -19,6 +19,10 @@
   localparam logic [7:0] KIND_SWEEP = 8'd3;
   localparam logic [7:0] KIND_HEADER = 8'd15;
 
+  localparam logic [9:0] WORD_STATUS = 10'd6;
+  localparam logic [9:0] WORD_SWEEPS = 10'd7;
+  localparam logic [9:0] WORD_PHASOR = 10'd13;
+
   // ports
   logic        clk_core = 1'b0;
   logic        rst_core_n = 1'b1;
@@ -70,6 +74,10 @@
   );
 
   // case files
+  // the cases are read from the tests folder beside this file's own tb folder, so that a patched
+  // copy of the sources reads the cases written by its own generator
+  string        source = `__FILE__;
+  string        cases = "";
   logic [35:0]  echo_mem [MAX_CYCLES];
   logic [39:0]  video_mem [MAX_CYCLES];
   logic [39:0]  alt_mem [MAX_CYCLES];
@@ -104,10 +112,11 @@
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("pclk_period_ns=%f", pclk_period));
     void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
-    $readmemh({"tests/cases/", case_name, "_echo.hex"}, echo_mem);
-    $readmemh({"tests/cases/", case_name, "_video.hex"}, video_mem);
-    $readmemh({"tests/cases/", case_name, "_alt.hex"}, alt_mem);
-    $readmemh({"tests/cases/", case_name, "_script.hex"}, script);
+    cases = {source.substr(0, source.len() - 13), "tests/cases/"};
+    $readmemh({cases, case_name, "_echo.hex"}, echo_mem);
+    $readmemh({cases, case_name, "_video.hex"}, video_mem);
+    $readmemh({cases, case_name, "_alt.hex"}, alt_mem);
+    $readmemh({cases, case_name, "_script.hex"}, script);
     if (script[0][127:120] !== KIND_HEADER) begin
       $display("BENCH FAIL %s: script has no header", case_name);
       $finish;
@@ -366,12 +375,58 @@
   bit edge_in_reset = 1'b1;
   int presetn_falls = 0;
 
+  // core reset as the register file sees it, through the core's reset synchronizer and the two pclk
+  // stages behind CORE_RESET. The top bit holds CORE_RESET of the cycle before, to find its first cycle.
+  int         core_edges = 0;
+  logic [2:0] core_seen = 3'b000;
+  bit         decoded_in_core_reset = 1'b0;
+  bit         decoded_first = 1'b0;
+  int         first_status_reads = 0;
+  int         first_count_reads = 0;
+
+  // the core counts nothing from its reset to the next sweep start, so 0x01C to 0x034 read zero from
+  // the first cycle in which CORE_RESET reads 1 until then, whenever the status updates come
+  bit         core_cleared = 1'b0;
+  bit         counts_cleared = 1'b0;
+  bit         decoded_cleared = 1'b0;
+  bit         decoded_released = 1'b0;
+  int         released_status_reads = 0;
+  int         released_count_reads = 0;
+  int         cleared_count_reads = 0;
+
+  always @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      core_edges = 0;
+      core_cleared = 1'b1;
+    end else begin
+      if (core_edges < 2) begin
+        core_edges++;
+      end
+
+      // any sweep start ends it, taken or not
+      if (echo_sweep !== 1'b0) begin
+        core_cleared = 1'b0;
+      end
+    end
+  end
+
   always @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
       pclk_edges = 0;
       edge_in_reset = 1'b1;
+      core_seen = 3'b000;
     end else begin
       edge_in_reset = pclk_edges < 2;
+
+      // every edge that finds PSEL high and PREADY low decodes the transfer again
+      if (!edge_in_reset && apb_psel === 1'b1 && apb_pready !== 1'b1) begin
+        decoded_in_core_reset = !core_seen[1];
+        decoded_first = core_seen[2:1] == 2'b10;
+        decoded_released = core_seen[2:1] == 2'b01;
+        decoded_cleared = counts_cleared;
+      end
+      counts_cleared = core_cleared && (counts_cleared || !core_seen[1]);
+      core_seen = edge_in_reset ? 3'b000 : {core_seen[1:0], core_edges == 2};
       if (pclk_edges < 8) begin
         pclk_edges++;
       end
@@ -532,6 +587,55 @@
         fail($sformatf("cycle %0d: %s %03h gave PRDATA %08h, expected %08h under mask %08h", cycle,
                        kind == KIND_WRITE ? "write" : "read", entry[107:96], data_seen, want, mask));
       end
+
+      // reads while CORE_RESET reads 1, judged from the bench's own view of the core reset
+      if (kind == KIND_READ && !want_error) begin
+        if (entry[107:98] == WORD_STATUS) begin
+          if (data_seen[0] !== decoded_in_core_reset) begin
+            fail($sformatf("cycle %0d: STATUS %08h reads CORE_RESET %b, the core reset seen from pclk is %b", cycle,
+                           data_seen, data_seen[0], decoded_in_core_reset));
+          end
+          if (data_seen[0] === 1'b1 && data_seen[2:1] !== 2'b01) begin
+            fail($sformatf("cycle %0d: STATUS %08h reads READY %b and COMMIT_BUSY %b with CORE_RESET 1", cycle,
+                           data_seen, data_seen[2], data_seen[1]));
+          end
+        end
+        if (entry[107:98] >= WORD_SWEEPS && entry[107:98] <= WORD_PHASOR && decoded_in_core_reset &&
+            data_seen !== 32'd0) begin
+          fail($sformatf("cycle %0d: read %03h gave PRDATA %08h while CORE_RESET reads 1", cycle, entry[107:96],
+                         data_seen));
+        end else if (entry[107:98] >= WORD_SWEEPS && entry[107:98] <= WORD_PHASOR && decoded_cleared &&
+                     data_seen !== 32'd0) begin
+          fail($sformatf("cycle %0d: read %03h gave PRDATA %08h after a core reset and before any sweep start",
+                         cycle, entry[107:96], data_seen));
+        end
+        if (decoded_first) begin
+          if (entry[107:98] == WORD_STATUS) begin
+            first_status_reads++;
+          end else if (entry[107:98] >= WORD_SWEEPS && entry[107:98] <= WORD_PHASOR) begin
+            first_count_reads++;
+          end
+        end
+        if (decoded_released) begin
+          if (entry[107:98] == WORD_STATUS) begin
+            released_status_reads++;
+          end else if (entry[107:98] >= WORD_SWEEPS && entry[107:98] <= WORD_PHASOR) begin
+            released_count_reads++;
+          end
+        end
+        if (decoded_cleared && !decoded_in_core_reset && entry[107:98] >= WORD_SWEEPS &&
+            entry[107:98] <= WORD_PHASOR) begin
+          cleared_count_reads++;
+        end
+      end
+      if (entry[118] && !decoded_first) begin
+        fail($sformatf("cycle %0d: read %03h was not decoded in the first cycle in which CORE_RESET reads 1", cycle,
+                       entry[107:96]));
+      end
+      if (entry[119] && !decoded_released) begin
+        fail($sformatf("cycle %0d: read %03h was not decoded in the first cycle in which CORE_RESET reads 0 again",
+                       cycle, entry[107:96]));
+      end
       @(negedge pclk);
       apb_penable = 1'b0;
       if (!(index + 1 < op_count && script[index + 1][116])) begin
@@ -556,6 +660,11 @@
       chained_entries += int'(script[index][116]);
     end
     $display("APB transfers %0d, back to back %0d, wait states %0d", transfers, back_to_back, wait_states);
+    $display("reads in the first cycle of CORE_RESET: STATUS %0d, 0x01C to 0x034 %0d", first_status_reads,
+             first_count_reads);
+    $display("reads in the first cycle after CORE_RESET: STATUS %0d, 0x01C to 0x034 %0d", released_status_reads,
+             released_count_reads);
+    $display("reads of 0x01C to 0x034 after a core reset and before any sweep start: %0d", cleared_count_reads);
     if (back_to_back != chained_entries) begin
       fail($sformatf("%0d transfers ran back to back, the script chains %0d", back_to_back, chained_entries));
     end
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,7 +15,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 import mti_model  # noqa: E402
 from mti_model import (Core, Settings, RESET_SETTINGS, GUARD, LATENCY, EXTRA_SAMPLES,  # noqa: E402
-                       BURST_SAMPLES, rne_shift)
+                       BURST_SAMPLES, analyze_burst, rne_shift)
 
 ROOT = Path(__file__).resolve().parent.parent
 BANNER = "// generated by model/gen_cases.py, do not edit"
@@ -44,7 +44,7 @@
 COUNTERS = {"SWEEPS": "sweeps", "MISSED_COUNT": "missed", "EARLY_COUNT": "early",
             "UNREADY_COUNT": "unready", "GAP_COUNT": "gaps", "RANGE_ZERO": "range_zero",
             "PHASOR": "phasor"}
-ID_VALUE = 0x4D544901
+ID_VALUE = 0x4D544902
 STICKY = {"missed": 8, "gaps": 9, "early": 10, "unready": 11}
 
 MODE_EXACT, MODE_SKIP, MODE_FLOAT, MODE_TAIL, MODE_BRANCH = 0, 1, 2, 3, 4
@@ -179,6 +179,25 @@
     return captures, loads
 
 
+def core_reset_seen(start, phase_ps=PCLK_PHASE_PS):
+    """pclk edges of a core reset from cycle start: the edge that first samples the low pin, and the
+    edge that ends the first cycle in which CORE_RESET reads 1."""
+    fall = CORE_PS * (start + 1)
+    first = phase_ps + PCLK_PS // 2
+    sample = first + max(0, (fall - first) // PCLK_PS + 1) * PCLK_PS
+    return sample, sample + 2 * PCLK_PS
+
+
+def core_release_seen(end, phase_ps=PCLK_PHASE_PS):
+    """Times in ps of a core reset whose pin rises at cycle end: the core leaving reset at the second
+    rising clk_core edge, the pclk edge that first samples it running, and the edge that ends the first
+    cycle in which CORE_RESET reads 0 again."""
+    running = CORE_PS * (end + 2) + CORE_PS // 2
+    first = phase_ps + PCLK_PS // 2
+    sample = first + ((running - first) // PCLK_PS + 1) * PCLK_PS
+    return running, sample, sample + 2 * PCLK_PS
+
+
 def encode_settings(settings):
     return [
         ("NCELLS", settings.ncells),
@@ -204,6 +223,8 @@
     setup_ps: int = 0
     chained: bool = False
     in_reset: bool = False
+    first_core_reset: bool = False
+    first_core_release: bool = False
 
 
 @dataclass
@@ -740,7 +761,8 @@
         entries = []
         for op in self.ops:
             flags = (int(op.error) | ({0: 0, 1: 1, -1: 2}[op.coefficient] << 1) | (int(op.after_reset) << 3)
-                     | (int(op.chained) << 4) | (int(op.in_reset) << 5))
+                     | (int(op.chained) << 4) | (int(op.in_reset) << 5) | (int(op.first_core_reset) << 6)
+                     | (int(op.first_core_release) << 7))
             expect, mask = (op.expect, op.mask) if op.kind == KIND_READ else (0, 0xFFFFFFFF)
             entries.append((op.stamp, op.kind, flags, op.address, op.data, expect & 0xFFFFFFFF, mask))
         for sweep in self.measured_sweeps():
@@ -1683,7 +1705,42 @@
     case.read_status()
     for name in ("SWEEPS", "RANGE_ZERO", "PHASOR"):
         case.read_counter(name)
+
+    # a pclk reset alone sends the reset values, which the core applies from its next accepted sweep
+    # start after they arrive; the sweep running at the reset and one accepted inside it keep the old set
+    case.drain()
+    running = case.sweep(realistic_sweep(case, scene, index, 128), 150)
+    index += 1
+    release = case.apb_reset(120)
+    case.idle_until(running + 128 + GUARD)
+    inside = case.sweep(realistic_sweep(case, scene, index, 128), 128 + GUARD, race=True)
+    index += 1
+    wide = Scene(rng, 2070, clutter=9000)
+    samples = realistic_sweep(case, wide, 0, 2048, interference=[])
+    after = case.sweep(samples, 2048 + GUARD)
+    case.idle(SETTLE)
+    case.read("NCELLS")
+    case.read_counter("RANGE_ZERO")
+    case.drain()
+    for turn in (1, 2):
+        case.sweep(realistic_sweep(case, wide, turn, 2048), 2048 + GUARD)
+    case.idle(SETTLE)
+    case.read_counter("SWEEPS")
     case.finish()
+
+    applied = [(s.start, s.settings) for s in case.model.sweeps if s.start >= running]
+    if applied[:3] != [(running, committed), (inside, committed), (after, RESET_SETTINGS)] or \
+            {settings for _, settings in applied[3:]} != {RESET_SETTINGS} or case.model.sweeps[-1].priors is None:
+        raise AssertionError(f"dr_reset: sweeps around the pclk reset alone took {applied}")
+    kept = [(time, settings) for time, settings in case.arrivals if time != release + ARRIVAL]
+    changed = sum(1 for a, b in zip(case.video, Core(stages).run(case.stream, kept)) if a != b)
+    old = analyze_burst(samples, committed)
+    new = case.model.sweeps[-3].burst
+    if changed < 6000 or (old.e, old.mu) == (new.e, new.mu):
+        raise AssertionError(f"dr_reset: the reset values change {changed} video cycles, range zero "
+                             f"{(new.e, new.mu)} against {(old.e, old.mu)}")
+    case.notes = (f"{changed} video cycles change when the core keeps its set through a pclk reset alone, "
+                  f"range zero {(new.e, new.mu)} under the reset values against {(old.e, old.mu)}")
     return case
 
 
@@ -1729,6 +1786,146 @@
     return case
 
 
+def run_dr_reset_status(stages):
+    case = Case("dr_reset_status", 909, stages, FLAG_TIMED)
+    base = Settings(ncells=128, threshold=6000, validate=4, fallback=3, smooth=200, shift=1)
+    case.power_up(base)
+    scene = Scene(case.rng, 160, clutter=9000)
+    spacing = 128 + GUARD
+    chain = ["STATUS", "SWEEPS", "MISSED_COUNT", "EARLY_COUNT", "UNREADY_COUNT", "GAP_COUNT", "RANGE_ZERO",
+             "PHASOR", "STATUS"]
+    targets = len(chain) - 1
+    quiet = mti_model.PHASOR_CYCLE + STATUS_LAG
+
+    # the reset is held for 60 cycles, so that the chain at its start ends before the chain at its end
+    # begins. 600 ns is a whole number of pclk cycles, so the core leaves reset at as many places as
+    # the pin falls at.
+    reset_length = 60
+
+    def expect_at(name, reset_at, in_reset):
+        def expect(case, op):
+            mask = 0xFFFFF0FF if name == "STATUS" else 0xFFFFFFFF
+            if in_reset:
+                return (0x3 if name == "STATUS" else 0), mask, 0
+            for first, last, kind, _ in case.model.events:
+                if kind != "reset" and first < op.end and op.start - STATUS_LAG <= last:
+                    raise AssertionError(f"{case.name}: read at {op.stamp} near a {kind} change at {first}")
+            if name == "STATUS":
+                return 0x4, mask, 0
+            return getattr(case.model.status_at(reset_at), COUNTERS[name]), mask, 0
+
+        return expect
+
+    # after the reset the core counts nothing until the next sweep start, which comes after the chain
+    def expect_cleared(name, reset_at, in_reset):
+        def expect(case, op):
+            if name == "STATUS":
+                return (0x3 if in_reset else 0x2), 0xFFFFF0FF, 0
+            for first, last, kind, _ in case.model.events:
+                if kind != "reset" and reset_at < last and first < op.end:
+                    raise AssertionError(f"{case.name}: read at {op.stamp} after a {kind} change at {first}")
+            return 0, 0xFFFFFFFF, 0
+
+        return expect
+
+    # each register of the chain but the last is decoded in the first cycle in which CORE_RESET reads 1,
+    # with the pin falling at each of the five places of a clk_core falling edge in two pclk cycles, and
+    # again in the first cycle in which CORE_RESET reads 0
+    release = case.core_reset(CORE_RESET_MIN)
+    index = 0
+    resets = []
+    releases = []
+    plan = []
+    for turn in range(5 * targets):
+        target = turn % targets
+        place = turn % 5
+
+        # every count and the last sweep away from zero, then the reset in the video of the last sweep
+        case.idle_until(release + 4)
+        case.mark_start()
+        case.settle()
+        case.sweep(empty_sweep(case, 128), spacing)
+        start = case.sweep(realistic_sweep(case, scene, index, 128), 60, gaps=(40, 41))
+        case.mark_start()
+        case.idle_until(start + spacing)
+        case.sweep(realistic_sweep(case, scene, index + 1, 128), spacing)
+        start = case.sweep(realistic_sweep(case, scene, index + 2, 128, interference=[]))
+        index += 3
+        plan += [False, True, True, True]
+
+        reset_at = start + quiet + 5 * target
+        while True:
+            sample, edge = core_reset_seen(reset_at)
+            setup = edge - 2 * PCLK_PS * target - PCLK_PS // 2
+            stamp = (setup - CORE_PS // 2) // CORE_PS
+            if (sample - CORE_PS * (reset_at + 1) - 1) // (PCLK_PS // 5) == place and stamp > start + quiet:
+                break
+            reset_at += 1
+        case.idle_until(stamp)
+        for position, name in enumerate(chain):
+            decode = edge + 2 * PCLK_PS * (position - target)
+            case.read(name, expect_at(name, reset_at, decode >= edge), chained=position > 0)
+            case.ops[-1].first_core_reset = decode == edge
+        release = case.core_reset(reset_length, at=reset_at)
+        if decode >= CORE_PS * (release + 1):
+            raise AssertionError(f"{case.name}: the chain at {stamp} outlasts the core reset")
+        resets.append((reset_at, target, place))
+
+        running, sample, edge = core_release_seen(release)
+        setup = edge - 2 * PCLK_PS * target - PCLK_PS // 2
+        stamp = (setup - CORE_PS // 2) // CORE_PS
+        if stamp < case.apb_free:
+            raise AssertionError(f"{case.name}: the chain at the end of the core reset at {reset_at} starts at "
+                                 f"{stamp}, inside the chain before it")
+        case.idle_until(stamp)
+        for position, name in enumerate(chain[:-1]):
+            decode = edge + 2 * PCLK_PS * (position - target)
+            case.read(name, expect_cleared(name, reset_at, decode < edge), chained=position > 0)
+            case.ops[-1].first_core_release = decode == edge
+        releases.append((release, edge, target, (sample - running - 1) // (PCLK_PS // 5)))
+
+        # the next unready start follows a short core reset of its own, since the set sent after the
+        # long reset arrives before that chain ends
+        case.idle_until(max(case.apb_free, release + ARRIVAL + 1))
+        release = case.core_reset(CORE_RESET_MIN)
+    case.idle_until(release + 4)
+    case.settle()
+    case.finish()
+
+    found = [s.burst.found for s in case.model.sweeps]
+    if found != plan:
+        raise AssertionError(f"{case.name}: bursts found {found}, planned {plan}")
+    for reset_at, _, _ in resets:
+        status = case.model.status_at(reset_at)
+        zero = [field for field in COUNTERS.values() if not getattr(status, field)]
+        if zero:
+            raise AssertionError(f"{case.name}: {zero} read zero before the core reset at {reset_at}")
+        sweep = [s for s in case.model.sweeps if s.start < reset_at][-1]
+        if not sweep.first_video < reset_at < sweep.first_video + sweep.settings.ncells or \
+                not any(any(cell) for cell in sweep.video):
+            raise AssertionError(f"{case.name}: the core reset at {reset_at} is not in the video of a sweep")
+    covered = {(target, place) for _, target, place in resets}
+    if len(covered) != 5 * targets:
+        raise AssertionError(f"{case.name}: only {len(covered)} pairs of register and place")
+
+    # the read in the first cycle after each long reset must come before the first status update
+    _, loads = status_transfers(case.core_low, case.apb_low, case.length)
+    ahead = set()
+    for release, edge, _, _ in releases:
+        update = min(time for time, _ in loads if time > CORE_PS * (release + 1))
+        if update < edge:
+            raise AssertionError(f"{case.name}: the status update at {update} ps comes before the read at {edge} ps")
+        ahead.add((update - edge) // PCLK_PS)
+    covered = {(target, place) for _, _, target, place in releases}
+    if len(covered) != 5 * targets:
+        raise AssertionError(f"{case.name}: only {len(covered)} pairs of register and place at the release")
+    case.notes = (f"{len(resets)} core resets, each register of 0x018 to 0x034 read in the first cycle of "
+                  f"CORE_RESET with the pin falling at each of five places, and in the first cycle after it "
+                  f"with the core leaving reset at each of five places, {min(ahead)} to {max(ahead)} pclk cycles "
+                  f"before the first status update")
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "dr_align": run_dr_align,
@@ -1741,6 +1938,7 @@
     "dr_reset_core": lambda stages: run_reset_cdc(stages, "core", 901),
     "dr_reset_apb": lambda stages: run_reset_cdc(stages, "apb", 902),
     "dr_reset_both": lambda stages: run_reset_cdc(stages, "both", 903),
+    "dr_reset_status": run_dr_reset_status,
 }
 
 
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+case=dr_reset +pclk_phase_ns=7.9",
       "+case=dr_reset_core +verilator+rand+reset+2 +verilator+seed+11",
       "+case=dr_reset_apb +verilator+rand+reset+2 +verilator+seed+12 +pclk_phase_ns=1.7",
-      "+case=dr_reset_both +verilator+rand+reset+2 +verilator+seed+13 +pclk_phase_ns=19.1"
+      "+case=dr_reset_both +verilator+rand+reset+2 +verilator+seed+13 +pclk_phase_ns=19.1",
+      "+case=dr_reset_status +verilator+rand+reset+2 +verilator+seed+14"
     ],
     "timescale": "1ns/1ps"
   },
