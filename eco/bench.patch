--- a/model/sst_model.py
+++ b/model/sst_model.py
@@ -29,6 +29,7 @@
 RING_ID = 5
 ID_VALUE = 0x53535401
 INTERVAL_MIN = 400
+PIN_MASK_BITS = (1 << BUS_PINS) - 1
 
 # RING MESSAGE FIELDS
 KIND_READ = 0
@@ -237,6 +238,7 @@
     0x006: ("FAIL", "RO"),
     0x007: ("SWAPS", "RO"),
     0x008: ("CLOCK_CODE", "RO"),
+    0x009: ("PIN_MASK", "RW"),
 }
 
 LANE_REGISTERS = {
@@ -258,6 +260,7 @@
     "PASS": 0xFFFFF, "FAIL": 0xFFFFF, "SWAPS": MASK32, "CLOCK_CODE": 0x3FF, "BASE": 0x3FF,
     "SCALE": 0xFF, "MIN_EVENTS": MASK32, "WIDTH_SHIFT": 0x7, "KERNEL": 0xF, "RESULT": 0x1FFF,
     "OFFSET": 0x3FF, "EVENTS": MASK32, "HIST": MASK32,
+    "PIN_MASK": MASK32,  # bits 31..20 are checked to read 0
 }
 
 
@@ -374,6 +377,7 @@
         self.interval = INTERVAL_MIN
         self.center_tol = 4
         self.min_width = 8
+        self.pin_mask = 0  # a ring reset alone keeps it
         self.accumulating = 0
         self.swap_count = 0
         self.pass_fail = (0, 0)
@@ -433,6 +437,11 @@
                     passed |= bit
                 else:
                     failed |= bit
+        entry["raw_pass_fail"] = (passed, failed)
+
+        # masked pins read 0 on both, with the mask in force when the results load
+        passed &= ~self.pin_mask
+        failed &= ~self.pin_mask
         self.pass_fail = (passed, failed)
         entry["pass_fail"] = self.pass_fail
         entry["results_done"] = True
@@ -537,8 +546,10 @@
                 self.interval = max(INTERVAL_MIN, value & 0xFFFF)
             elif name == "CENTER_TOL":
                 self.center_tol = value & 0x3F
-            else:
+            elif name == "MIN_WIDTH":
                 self.min_width = value & 0x3F
+            else:
+                self.pin_mask = value & PIN_MASK_BITS
             return STATUS_DONE
         lane = self.lanes[station - 1]
         if name == "SCALE":
@@ -559,7 +570,8 @@
         if station == 0:
             values = {"ID": ID_VALUE, "INTERVAL": self.interval, "CENTER_TOL": self.center_tol,
                       "MIN_WIDTH": self.min_width, "PASS": self.pass_fail[0],
-                      "FAIL": self.pass_fail[1], "SWAPS": self.swap_count}
+                      "FAIL": self.pass_fail[1], "SWAPS": self.swap_count,
+                      "PIN_MASK": self.pin_mask}
             if name == "STATUS":
                 value = 1 | (self.readable << 2) | (self.result_valid << 3) | ((state or 0) << 5)
                 return STATUS_DONE, value, 0x0D | (0x60 if state is not None else 0)
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -24,6 +24,7 @@
 
 SIGNAL_READABLE = 1
 SIGNAL_RESULT_VALID = 2
+RAW_RESULTS = 2  # with a result rise: pass and fail before the pin mask
 
 OP_READ = 0
 OP_WRITE = 1
@@ -35,6 +36,9 @@
 
 GROUP_AUTO = 0
 GROUP_MANUAL = 1
+GROUP_RACE = 2
+
+PIN_MASK = 0x009
 
 
 def pin_index(lane, pin):
@@ -100,6 +104,7 @@
         self.profiles = None
         self.kernel_exempt = ()
         self.preload = None  # image of every bank after the init clear
+        self.raced = ()  # results whose pin mask is written while they load
 
 
 # GENERATION
@@ -171,10 +176,40 @@
     return value, mask
 
 
+def writes_pin_mask(group):
+    return any(op.kind == OP_WRITE and op.station == 0 and op.register == PIN_MASK
+               for op in group.ops)
+
+
+def check_mask_writes(phase, spans, name):
+    """The model takes a group's writes at its start. A PIN_MASK write must therefore end
+    before a result can load or start after it, except in a race, which spans one load."""
+    results = spans["result"]
+    for group in phase.groups:
+        if group.mode == GROUP_RACE:
+            if not any(group.start < results[k].lo - 1 and group.deadline > results[k].hi
+                       for k in phase.raced if k < len(results)):
+                raise ValueError(f"{name}: the race from frame {group.start} spans no raced result")
+            continue
+        if not writes_pin_mask(group):
+            continue
+        for result in results:
+            if not (group.deadline < result.lo - 1 or group.start > result.hi):
+                raise ValueError(f"{name}: PIN_MASK written in frames {group.start} to "
+                                 f"{group.deadline}, when a result can load")
+
+
+def raced_shown(phase, spans, frame):
+    results = spans["result"]
+    return any(results[k].lo - 1 <= frame and (k + 1 >= len(results) or frame <= results[k + 1].hi)
+               for k in phase.raced if k < len(results))
+
+
 def generate_phase(phase, name):
     interval = interval_function(phase)
     spans = model.timing_spans(phase.frames, READY_FRAME, phase.run, phase.hold, interval,
                                phase.pass_delay)
+    check_mask_writes(phase, spans, name)
 
     # the bench runs on for a few frames after the program, which must bring no swap
     tail = model.timing_spans(phase.frames + 30, READY_FRAME, phase.run, phase.hold, interval,
@@ -205,6 +240,10 @@
                 elif op.kind in (OP_KIND2, OP_KIND3):
                     op.status = model.STATUS_ERROR
                 else:
+                    if (op.station == 0 and op.register in (0x005, 0x006)
+                            and raced_shown(phase, spans, frame)):
+                        raise ValueError(f"{name}: PASS or FAIL read in frame {frame}, whose pin "
+                                         "mask the model does not know")
                     op.expected, op.mask = evaluate(block, spans, op, frame)
                     if (op.station - 1, op.register - 0x010) in phase.kernel_exempt:
                         op.mask &= ~0x3F
@@ -266,7 +305,11 @@
             entry = block.frozen_results[k]
             if "pass_fail" in entry:
                 result = spans["result"][k]
-                timeline.append((SIGNAL_RESULT_VALID, 1, result.lo, result.hi) + entry["pass_fail"])
+                if k in phase.raced:
+                    timeline.append((SIGNAL_RESULT_VALID, 1 | RAW_RESULTS, result.lo, result.hi)
+                                    + entry["raw_pass_fail"])
+                else:
+                    timeline.append((SIGNAL_RESULT_VALID, 1, result.lo, result.hi) + entry["pass_fail"])
                 if k + 1 < len(spans["swap"]):
                     after = spans["swap"][k + 1]
                     timeline.append((SIGNAL_RESULT_VALID, 0, after.lo, after.hi, 0, 0))
@@ -681,7 +724,7 @@
 
 
 def register_map_ops():
-    ops = [read(0, register) for register in range(0x009)]
+    ops = [read(0, register) for register in range(0x00A)]
     for lane in range(model.LANES):
         station = lane + 1
         registers = [0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x010, 0x014, 0x018, 0x01B, 0x020,
@@ -695,8 +738,9 @@
 
 
 def error_ops():
+    # 0x009 holds PIN_MASK from release 1.1, so the top's unlisted read is probed at 0x00A
     ops = []
-    for station, register in ((0, 0x009), (0, 0x0FF), (0, 0x800), (0, 0xFFF), (1, 0x006),
+    for station, register in ((0, 0x00A), (0, 0x0FF), (0, 0x800), (0, 0xFFF), (1, 0x006),
                               (1, 0x00F), (2, 0x015), (2, 0x01C), (3, 0x017), (3, 0x025),
                               (4, 0x7FF), (1, 0xA80), (2, 0xB3F), (4, 0xBFF), (3, 0xC00),
                               (5, 0x000), (6, 0x002), (15, 0x800)):
@@ -908,6 +952,110 @@
     return [phase]
 
 
+# Each pin carries two bits, X and A, five pins to each of the four codes, strobes included.
+# The first results of a phase pass the pins whose bits agree, then those whose bits differ;
+# the second phase passes the A pins, then the others. With masks X, about ~X, 0 and all
+# pins, every pin is masked and unmasked both while it passes and while it fails.
+PIN_CODES = [[0, 1, 2, 3, 1], [3, 0, 1, 2, 2], [2, 2, 3, 0, 3], [1, 3, 0, 1, 0]]
+MASK_X = sum(1 << pin_index(lane, pin) for lane in range(model.LANES) for pin in range(model.PINS)
+             if PIN_CODES[lane][pin] & 1)
+MASK_A = sum(1 << pin_index(lane, pin) for lane in range(model.LANES) for pin in range(model.PINS)
+             if PIN_CODES[lane][pin] & 2)
+RACE_WRITES = 12
+RING_OP_FRAMES = 11  # frames that one top register access takes on an idle ring
+
+
+def mask_profiles(passing, idle_allowed):
+    """Passing pins sit within a bin of 32, failing ones 9 bins off. Where idle_allowed, the
+    failing pins 0, 2 and 4 are idle instead, high or low."""
+    out = []
+    for lane in range(model.LANES):
+        for pin in range(model.PINS):
+            index = pin_index(lane, pin)
+            strobe = pin == 4
+            if passing >> index & 1:
+                center = 31 + index % 3
+            elif idle_allowed and pin % 2 == 0:
+                out.append(Profile(kind=QUIET, level=index % 2))
+                continue
+            else:
+                center = 41 if index % 2 else 23
+            out.append(Profile(kind=RANDOM, center=center, spread=1, density=28 if strobe else 24,
+                               polarity=ALTERNATE if strobe else RANDOM_POLARITY))
+    out.append(Profile(kind=RANDOM, center=32, spread=1, density=28))
+    return out
+
+
+def race_value(index):
+    value = ~MASK_X ^ (1 << (7 * index % model.BUS_PINS))
+    return value & (model.MASK32 if index % 2 else model.PIN_MASK_BITS)
+
+
+def mask():
+    """PIN_MASK over four result sets: set at the start, written at the rise of the results,
+    raced against the load of the second results, cleared by two core resets and kept by a
+    ring reset."""
+    every = model.PIN_MASK_BITS
+    first = Phase(frames=1140, seed=0x9A5C0001)
+    second = Phase(frames=1140, seed=0x9A5C0002)
+    busy = mask_profiles(every, False)
+
+    def patterns(phase, sets):
+        spans = model.timing_spans(phase.frames, READY_FRAME, phase.run, phase.hold,
+                                   interval_function(phase), phase.pass_delay)
+        swaps = spans["swap"]
+        if any(swap.lo != swap.hi for swap in swaps):
+            raise ValueError("mask: a swap frame is not decided")
+
+        def profiles(frame, block):
+            if frame < ARM_FRAME:
+                return phase.seed, 0, quiet_profiles()
+            for swap, profile in zip(swaps, sets):
+                if frame < swap.lo:
+                    return phase.seed, 0, profile
+            return phase.seed, 0, busy
+        phase.profiles = profiles
+        return spans["result"]
+
+    agree = every & ~(MASK_X ^ MASK_A)
+    results = patterns(first, [mask_profiles(agree, False), mask_profiles(every & ~agree, True)])
+    # half of the race's writes come before the load
+    race_start = results[1].lo - RING_OP_FRAMES * RACE_WRITES // 2
+
+    def shown():
+        return [read(0, 0x005), read(0, 0x006)]
+    first.groups = [
+        Group(41, 160, [write(0, PIN_MASK, 0xFFF00000 | MASK_X), read(0, PIN_MASK)] + shown()
+              + [read(0, 0x004)], GROUP_MANUAL),
+        Group(results[0].hi + 1, results[0].hi + 250,
+              shown() + [write(0, PIN_MASK, ~MASK_X & model.MASK32), read(0, PIN_MASK)] + shown()
+              + [read(1, 0x013), read(2, 0x014), read(4, 0x014), read(1, 0x012), read(3, 0x022)],
+              GROUP_MANUAL),
+        Group(race_start, results[1].hi + RING_OP_FRAMES * (RACE_WRITES // 2 + 4),
+              [read(0, PIN_MASK)] + [write(0, PIN_MASK, race_value(k)) for k in range(RACE_WRITES)]
+              + [read(0, PIN_MASK)], GROUP_RACE),
+    ]
+    first.raced = (1,)
+
+    # a short phase between the two core resets
+    between = Phase(frames=90, seed=0x9A5C0003)
+    patterns(between, [])
+    between.groups = [Group(READY_FRAME, 85, [read(0, PIN_MASK), write(0, PIN_MASK, 0xFFFF0F0F),
+                                              read(0, PIN_MASK)], GROUP_MANUAL)]
+
+    results = patterns(second, [mask_profiles(MASK_A, False), mask_profiles(every & ~MASK_A, True)])
+    second.groups = [
+        Group(READY_FRAME, 120, [read(0, PIN_MASK)] + shown(), GROUP_MANUAL),
+        Group(results[0].hi + 1, results[0].hi + 120,
+              shown() + [write(0, PIN_MASK, model.MASK32), read(0, PIN_MASK)] + shown(), GROUP_MANUAL),
+        Group(760, 835, [read(0, PIN_MASK), read(0, 0x003), read(4, 0x002)], GROUP_MANUAL),
+        Group(results[1].hi + 1, results[1].hi + 150,
+              shown() + [read(0, PIN_MASK), read(0, 0x001), read(3, 0x010), read(3, 0x014),
+                         read(4, 0x014), read(4, 0x012), read(3, 0x024)], GROUP_MANUAL),
+    ]
+    return [first, between, second]
+
+
 SCENARIOS = {
     "workload": (workload, "dense traffic, interval 400, read-back of the second interval"),
     "hazards": (hazards, "same-bin bursts, forwarding distances, slot windows, first swap"),
@@ -918,6 +1066,7 @@
     "core_reset": (core_reset, "traffic before and after a core reset"),
     "ring_reset": (ring_reset, "traffic and lane 3 reads around ring resets"),
     "saturation": (saturation, "counts, totals and kernel sums near 2^32 from a preload of every bank"),
+    "mask": (mask, "pin mask over four result sets, written at and across the results, and both resets"),
 }
 
 
--- a/tb/sst_tb.sv
+++ b/tb/sst_tb.sv
@@ -90,6 +90,7 @@
 
   // RUN SELECTION AND CASE FILE
   string       test_name;
+  string       cases_dir;
   logic [31:0] case_mem [CASE_WORDS];
   int          phase_count;
   int          ready_frame;
@@ -396,10 +397,12 @@
     if (value != case_mem[base + 6 * entry + 1][0] || cycle < lo || cycle > hi) begin
       fail($sformatf("cycle %0d (frame %0d): %s went to %0d, expected %0d in frames %0d to %0d",
                      cycle, slot_frame, signal == 1 ? "seq_readable" : "seq_result_valid", value,
-                     case_mem[base + 6 * entry + 1], case_mem[base + 6 * entry + 2],
+                     case_mem[base + 6 * entry + 1][0], case_mem[base + 6 * entry + 2],
                      case_mem[base + 6 * entry + 3]));
     end
-    if (signal == 2 && value) begin
+    if (signal == 2 && value && case_mem[base + 6 * entry + 1][1]) begin
+      check_raced_results(case_mem[base + 6 * entry + 4][19:0], case_mem[base + 6 * entry + 5][19:0]);
+    end else if (signal == 2 && value) begin
       if (seq_pass != case_mem[base + 6 * entry + 4][19:0]
           || seq_fail != case_mem[base + 6 * entry + 5][19:0]) begin
         fail($sformatf("cycle %0d: results pass %05h fail %05h, expected pass %05h fail %05h",
@@ -1036,9 +1039,17 @@
   task automatic assert_core_reset();
     @(posedge core_clk);
     #(period_ns / 4.0);
+    enter_core_reset();
+  endtask
+
+  task automatic enter_core_reset();
     core_rst_n = 1'b0;
     reset_assert_cycle = cycle;
     phase_live = -1;
+    for (int k = 0; k < 16; k++) begin
+      offset_old[k] = 0;
+      offset_new[k] = 0;
+    end
     if (stimulus_phase >= 0) phase_clean[stimulus_phase] = phase_complete[stimulus_phase];
   endtask
 
@@ -1284,6 +1295,201 @@
     background = 1'b1;
   endtask
 
+  // PIN MASK
+  logic [19:0] race_answered;           // mask of the last write answered
+  logic [19:0] race_flight;             // mask of the write in flight
+  bit          race_flight_valid;
+  bit          race_active;
+  int          race_rises;
+
+  // The case gives these results before the mask, because the bench writes the mask while they
+  // load. The mask that applies is the last one answered or the one still in flight.
+  function automatic void check_raced_results(input logic [19:0] raw_pass, input logic [19:0] raw_fail);
+    bit ok;
+    ok = seq_pass == (raw_pass & ~race_answered) && seq_fail == (raw_fail & ~race_answered);
+    if (race_flight_valid && seq_pass == (raw_pass & ~race_flight) && seq_fail == (raw_fail & ~race_flight)) begin
+      ok = 1'b1;
+    end
+    if (!race_active) begin
+      fail($sformatf("cycle %0d: results loaded outside the PIN_MASK race", cycle));
+    end else if (!ok) begin
+      fail($sformatf("cycle %0d: results pass %05h fail %05h, expected pass %05h fail %05h (mask %05h)%s",
+                     cycle, seq_pass, seq_fail, raw_pass & ~race_answered, raw_fail & ~race_answered,
+                     race_answered, race_flight_valid ? $sformatf(" or pass %05h fail %05h (mask %05h)",
+                     raw_pass & ~race_flight, raw_fail & ~race_flight, race_flight) : ""));
+    end
+    race_rises++;
+  endfunction
+
+  task automatic finish_group(input int phase, input int index, input int pointer);
+    if (phase_live != phase || slot_frame > int'(case_mem[pointer + 1])) begin
+      fail($sformatf("phase %0d group %0d finished in frame %0d, after its deadline %0d", phase, index,
+                     slot_frame, case_mem[pointer + 1]));
+    end
+    groups_done++;
+  endtask
+
+  // The group's start is the frame after the last in which its results can load. Its first
+  // request leaves as soon as seq_result_valid has risen.
+  task automatic run_group_at_results(input int phase, input int index);
+    int pointer;
+    pointer = int'(case_mem[phase_word(phase, 15) + index]);
+    wait_frame(phase, int'(case_mem[pointer]) - 4);
+    while (seq_result_valid !== 1'b1) @(negedge core_clk);
+    for (int k = 0; k < int'(case_mem[pointer + 2]); k++) begin
+      run_op(pointer + 4 + 5 * k);
+    end
+    finish_group(phase, index, pointer);
+  endtask
+
+  // PIN_MASK writes back to back across the load of one set of results. The group opens with
+  // a read of the mask in force.
+  task automatic mask_race(input int phase, input int index);
+    int pointer;
+    int op;
+    int answered_before;
+    int issued_after;
+    int status;
+    logic [31:0] rdata;
+    pointer = int'(case_mem[phase_word(phase, 15) + index]);
+    wait_frame(phase, int'(case_mem[pointer]));
+    race_rises = 0;
+    race_flight_valid = 1'b0;
+    answered_before = 0;
+    issued_after = 0;
+    race_active = 1'b1;
+    for (int k = 0; k < int'(case_mem[pointer + 2]); k++) begin
+      op = pointer + 4 + 5 * k;
+      if (case_mem[op][31:30] == 2'd1) begin
+        race_flight = case_mem[op + 1][19:0];
+        race_flight_valid = 1'b1;
+        if (race_rises > 0) issued_after++;
+      end else begin
+        race_answered = case_mem[op + 2][19:0];
+      end
+      run_op(op);
+      if (race_flight_valid) begin
+        race_answered = race_flight;
+        race_flight_valid = 1'b0;
+        if (race_rises == 0) answered_before++;
+      end
+    end
+    race_active = 1'b0;
+    $display("PIN_MASK race: %0d writes answered before the results loaded, %0d sent after", answered_before,
+             issued_after);
+    if (race_rises != 1 || answered_before < 2 || issued_after < 2) begin
+      fail($sformatf("PIN_MASK race: %0d result rises, %0d writes answered before, %0d sent after",
+                     race_rises, answered_before, issued_after));
+    end
+    finish_group(phase, index, pointer);
+
+    transact(0, 0, 'h005, 32'd0, status, rdata);
+    if (status != STATUS_DONE || rdata != {12'd0, seq_pass}) begin
+      fail($sformatf("PASS after the race: status %0d data %08h, seq_pass %05h", status, rdata, seq_pass));
+    end
+    transact(0, 0, 'h006, 32'd0, status, rdata);
+    if (status != STATUS_DONE || rdata != {12'd0, seq_fail}) begin
+      fail($sformatf("FAIL after the race: status %0d data %08h, seq_fail %05h", status, rdata, seq_fail));
+    end
+  endtask
+
+  task automatic read_mask_once_ready(input int phase);
+    while (seq_ready !== 1'b1) @(negedge core_clk);
+    repeat (4) @(negedge ring_clk);
+    run_group(phase, 0);
+  endtask
+
+  // A core reset of 15 ns in mid-traffic, while a PIN_MASK write is crossing. The core half is
+  // back before the ring side has seen ready fall, so it must refuse the write itself. The
+  // write may also have been served before the reset, which then clears it.
+  task automatic mask_cut_reset(input int phase);
+    bit found;
+    int answer_cycle;
+    logic [31:0] head;
+    logic [31:0] payload;
+    wait_frame(phase, phase_word(phase, 0) + 10);
+    @(negedge ring_clk);
+    while (second_pending) @(negedge ring_clk);
+    background = 1'b0;
+    @(posedge ring_clk);
+    #(RING_PERIOD_NS / 4.0);
+    send_request(1, 0, 'h009, 32'hFFFFFFFF, 28, REQUESTER);
+    repeat (3) @(posedge ring_clk);
+    #3.0;
+    enter_core_reset();
+    #15.0;
+    release_core_reset();
+    background = 1'b1;
+    wait_answer(28, REQUESTER, 300, found, head, payload, answer_cycle);
+    if (!found || head[22:21] == 2'(STATUS_BUSY)) begin
+      fail($sformatf("PIN_MASK write cut by the core reset: answer %08h", head));
+    end else begin
+      $display("PIN_MASK write cut by the core reset: %s", head[22:21] == 2'(STATUS_DONE) ? "served" : "refused");
+    end
+    read_mask_once_ready(phase + 1);
+  endtask
+
+  // A core reset with a PIN_MASK read while it lasts and a write whose header meets the first
+  // ring edge after it ends. Both are refused, and the write changes nothing.
+  task automatic mask_core_reset(input int phase);
+    bit found;
+    int answer_cycle;
+    logic [31:0] head;
+    logic [31:0] payload;
+    wait_frame(phase, phase_word(phase, 0) + 10);
+    assert_core_reset();
+    expect_status(0, 0, 'h009, 32'd0, STATUS_ERROR, "PIN_MASK read during the core reset");
+    @(negedge ring_clk);
+    while (second_pending) @(negedge ring_clk);
+    background = 1'b0;
+    @(posedge ring_clk);
+    #(RING_PERIOD_NS / 4.0);
+    send_request(1, 0, 'h009, 32'h000A5A5A, 29, REQUESTER);
+    @(negedge ring_clk);
+    #(RING_PERIOD_NS / 4.0);
+    release_core_reset();
+    background = 1'b1;
+    wait_answer(29, REQUESTER, 300, found, head, payload, answer_cycle);
+    if (!found || head[22:21] != 2'(STATUS_ERROR)) begin
+      fail($sformatf("PIN_MASK write in the first ring cycle after the core reset: answer %08h", head));
+    end
+    read_mask_once_ready(phase + 1);
+  endtask
+
+  // A ring reset cuts a histogram read in lane 3; the group's first request reaches the block
+  // at the third ring edge after the reset ends, the first that is not dropped.
+  task automatic mask_ring_reset(input int phase, input int index);
+    wait_frame(phase, int'(case_mem[int'(case_mem[phase_word(phase, 15) + index])]));
+    background = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    send_request(0, 4, 'h800 + 31, 32'd0, 11, REQUESTER);
+    while (request_queue.size() > 0 || second_pending) @(negedge ring_clk);
+    repeat (2) @(negedge ring_clk);
+    ring_reset_pulse(1);
+    request_queue.push_back(32'hA0001234);
+    request_queue.push_back(32'hFEEDF00D);
+    run_group(phase, index);
+    repeat (20) @(negedge ring_clk);
+    if (answers_header.size() != 0) begin
+      fail($sformatf("a stale answer %08h %08h left after the ring reset", answers_header[0], answers_payload[0]));
+      answers_header.delete();
+      answers_payload.delete();
+      answers_cycle.delete();
+    end
+    background = 1'b1;
+  endtask
+
+  task automatic mask_case();
+    run_group(0, 0);
+    run_group_at_results(0, 1);
+    mask_race(0, 2);
+    mask_cut_reset(0);
+    mask_core_reset(1);
+    run_group_at_results(2, 1);
+    mask_ring_reset(2, 2);
+    run_group_at_results(2, 3);
+  endtask
+
   task automatic clock_step_case();
     wait_frame(0, 160);
     latency_probe_cycle = slot_cycle(160) + 3;
@@ -1411,7 +1617,10 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    path = {"tests/cases/", test_name, ".hex"};
+    if (!$value$plusargs("cases=%s", cases_dir)) begin
+      cases_dir = "tests/cases";
+    end
+    path = {cases_dir, "/", test_name, ".hex"};
     $readmemh(path, case_mem);
     if (case_mem[0] !== MAGIC) begin
       $display("BENCH FAIL no case file %s for +test=%s", path, test_name);
@@ -1467,6 +1676,7 @@
         while (groups_done != phase_word(0, 6)) @(negedge core_clk);
         ring_timing_cases();
       end
+      "mask": mask_case();
       "core_reset": begin
         core_reset_case();
         run_auto_groups(1);
