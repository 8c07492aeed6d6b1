--- a/tb/mti_reset_tb.sv
+++ b/tb/mti_reset_tb.sv
@@ -81,8 +81,13 @@
   localparam int SWEEP_SPACING = NCELLS + 128;
   localparam int APB_WAIT_LIMIT = 16;
   localparam int READY_POLLS = 40;
-  localparam logic [31:0] ID_VALUE = 32'h4D54_4901;
+  localparam logic [31:0] ID_VALUE = 32'h4D54_4902;
   localparam logic [11:0] LAST_REGISTER = 12'h034;
+  localparam logic [11:0] STATUS_ADDRESS = 12'h018;
+  localparam logic [11:0] SWEEPS_ADDRESS = 12'h01C;
+  localparam int WINDOW_PHASES = 4;
+  localparam int WINDOW_READS = 8;
+  localparam realtime WINDOW_FALL_DELAY = 5.0;
 
   logic        clk_core = 1'b0;
   logic        rst_core_n = 1'b1;
@@ -255,9 +260,161 @@
     end
   end
 
+  // reads across a core reset
+  typedef struct {
+    int          phase;
+    realtime     read_time;
+    int          decode_edge;
+    int          offset;
+    logic [11:0] address;
+    logic [31:0] value;
+  } window_read_t;
+
+  window_read_t window_reads[$];
+  int pclk_edges = 0;
+  int first_set_edge = 0;
+  int window_set_reads = 0;
+
+  always @(posedge pclk) begin
+    pclk_edges++;
+  end
+
+  // back-to-back reads, PSEL held high
+  task automatic read_train(input int phase);
+    window_read_t entry;
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_pwrite = 1'b0;
+    for (int index = 0; index < WINDOW_READS; index++) begin
+      apb_penable = 1'b0;
+      apb_paddr = index % 2 == 0 ? STATUS_ADDRESS : SWEEPS_ADDRESS;
+      @(negedge pclk);
+      apb_penable = 1'b1;
+      if (apb_pready !== 1'b1) begin
+        fail($sformatf("core reset %0d: PREADY %b in the access phase at %h", phase, apb_pready, apb_paddr));
+      end
+      entry.phase = phase;
+      entry.read_time = $realtime;
+      entry.decode_edge = pclk_edges;
+      entry.offset = 0;
+      entry.address = apb_paddr;
+      entry.value = apb_prdata;
+      window_reads.push_back(entry);
+      @(negedge pclk);
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  // rst_core_n falls as many pclk cycles into the train as the phase gives. Over the four phases
+  // each offset from the fall is then decoded once as STATUS and once as SWEEPS.
+  task automatic core_reset_window(input int phase);
+    logic [31:0] value;
+    int fall_edge;
+    int tries;
+
+    // READY and a nonzero count
+    tries = 0;
+    do begin
+      apb_transfer(1'b0, STATUS_ADDRESS, 32'd0, value);
+      tries++;
+    end while ((value[1] !== 1'b0 || value[2] !== 1'b1) && tries < READY_POLLS);
+    if (value[2] !== 1'b1) begin
+      fail($sformatf("core reset %0d: STATUS %h before the reset, READY is not 1", phase, value));
+    end
+    apb_transfer(1'b0, SWEEPS_ADDRESS, 32'd0, value);
+    if (value === 32'd0) begin
+      @(posedge clk_core);
+      sample = 0;
+      tries = 0;
+      do begin
+        apb_transfer(1'b0, SWEEPS_ADDRESS, 32'd0, value);
+        tries++;
+      end while (value === 32'd0 && tries < READY_POLLS);
+    end
+    if (value === 32'd0 || $isunknown(value)) begin
+      fail($sformatf("core reset %0d: SWEEPS %h before the reset", phase, value));
+    end
+
+    fork
+      read_train(phase);
+      begin
+        @(negedge pclk);
+        #(phase * PCLK_PERIOD + WINDOW_FALL_DELAY);
+        rst_core_n = 1'b0;
+        fall_edge = pclk_edges;
+      end
+    join
+    rst_core_n = 1'b1;
+
+    foreach (window_reads[index]) begin
+      if (window_reads[index].phase == phase) begin
+        window_reads[index].offset = window_reads[index].decode_edge - fall_edge;
+      end
+    end
+  endtask
+
+  // the STATUS reads of all phases give the first decode edge at which CORE_RESET reads 1, and
+  // from that edge on every read of any phase must show READY 0 and a zero count
+  task automatic check_window();
+    window_read_t entry;
+    string text;
+    bit status_first = 1'b0;
+    bit sweeps_first = 1'b0;
+    bit set;
+
+    first_set_edge = 2 * WINDOW_READS + 1;
+    foreach (window_reads[index]) begin
+      entry = window_reads[index];
+      if ($isunknown(entry.value)) begin
+        fail($sformatf("core reset %0d: read of %h at %0.1f ns returned %h", entry.phase, entry.address,
+                       entry.read_time, entry.value));
+      end else if (entry.address == STATUS_ADDRESS && entry.value[0] && entry.offset < first_set_edge) begin
+        first_set_edge = entry.offset;
+      end
+    end
+    if (first_set_edge > 2 * WINDOW_READS) begin
+      fail("CORE_RESET never reads 1 in the reads after rst_core_n falls");
+      return;
+    end
+
+    foreach (window_reads[index]) begin
+      entry = window_reads[index];
+      if ($isunknown(entry.value)) begin
+        continue;
+      end
+      set = entry.offset >= first_set_edge;
+      window_set_reads += int'(set);
+      text = $sformatf("core reset %0d: %s %h read at %0.1f ns, decoded at pclk edge %0d after rst_core_n fell",
+                       entry.phase, entry.address == STATUS_ADDRESS ? "STATUS" : "SWEEPS", entry.value,
+                       entry.read_time, entry.offset);
+      if (entry.address == STATUS_ADDRESS) begin
+        status_first |= entry.offset == first_set_edge;
+        if (entry.value[0] != set) begin
+          fail({text, ", CORE_RESET differs from the other phases"});
+        end else if (set && entry.value[2]) begin
+          fail({text, ", READY is 1 while CORE_RESET is 1"});
+        end else if (set && !entry.value[1]) begin
+          fail({text, ", COMMIT_BUSY is 0 while CORE_RESET is 1"});
+        end
+      end else begin
+        sweeps_first |= entry.offset == first_set_edge;
+        if (set && entry.value != 32'd0) begin
+          fail({text, ", not zero while CORE_RESET is 1"});
+        end
+      end
+    end
+    if (!status_first || !sweeps_first) begin
+      fail($sformatf("no %s read decoded at pclk edge %0d, the first with CORE_RESET 1",
+                     status_first ? "SWEEPS" : "STATUS", first_set_edge));
+    end
+  endtask
+
   // sequence
   logic [31:0] status;
   int polls;
+  int sweep_cells;
+  int sweep_nonzero;
   string label = "design";
 
   initial begin
@@ -318,16 +475,25 @@
     read_every_register();
 
     // the run must have carried video
-    if (video_cells != NCELLS * SWEEPS) begin
-      fail($sformatf("%0d video cells, %0d expected", video_cells, NCELLS * SWEEPS));
+    sweep_cells = video_cells;
+    sweep_nonzero = video_nonzero;
+    if (sweep_cells != NCELLS * SWEEPS) begin
+      fail($sformatf("%0d video cells, %0d expected", sweep_cells, NCELLS * SWEEPS));
     end
-    if (video_nonzero == 0) begin
+    if (sweep_nonzero == 0) begin
       fail("no video cell differs from zero");
     end
 
+    // core resets across read trains
+    for (int phase = 0; phase < WINDOW_PHASES; phase++) begin
+      core_reset_window(phase);
+    end
+    check_window();
+
     if (failures == 0) begin
-      $display("RESET PASS %s: no unknown output in %0d clk_core and %0d pclk cycles, %0d sweeps, %0d cells (%0d nonzero), %0d macro and %0d gated clock edges",
-               label, core_cycles, apb_cycles, SWEEPS, video_cells, video_nonzero, macro_edges, gate_edges);
+      $display("RESET PASS %s: no unknown output in %0d clk_core and %0d pclk cycles, %0d sweeps, %0d cells (%0d nonzero), %0d macro and %0d gated clock edges, %0d core resets, READY and SWEEPS 0 in the %0d reads from pclk edge %0d after the fall",
+               label, core_cycles, apb_cycles, SWEEPS, sweep_cells, sweep_nonzero, macro_edges, gate_edges,
+               WINDOW_PHASES, window_set_reads, first_set_edge);
     end else begin
       $display("RESET FAIL %s: %0d checks failed", label, failures);
       $error("%0d checks failed", failures);
