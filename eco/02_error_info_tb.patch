--- a/tb/rdu_tb.sv
+++ b/tb/rdu_tb.sv
@@ -11,6 +11,7 @@
   localparam real APB_SKEW = 1.0;
   localparam real PCLK_FIRST_EDGE = 2.2;
   localparam real PCLK_HALF = 5.0;
+  localparam logic [31:0] ID_VALUE = 32'h5244_0200 | BANKS;
 
   // round flags written by the model
   localparam int AT_ONCE = 1;
@@ -28,6 +29,11 @@
   localparam logic [11:0] REG_STALL_COUNT = 12'h01C;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
   localparam logic [11:0] REG_IRQ_STATUS = 12'h024;
+  localparam logic [11:0] REG_ERROR_INFO = 12'h028;
+
+  // ERROR_INFO parts
+  localparam logic [31:0] INFO_INDEX = 32'h0007_7FFF;
+  localparam logic [31:0] INFO_DROP = 32'h0700_0000;
 
   // reset selections
   localparam int RESET_CORE = 1;
@@ -111,7 +117,7 @@
   int unsigned random_state;
 
   // case tables
-  logic [127:0] round_table [ROUND_LIMIT];
+  logic [159:0] round_table [ROUND_LIMIT];
   logic [287:0] flit_table [FLIT_LIMIT];
   logic [287:0] gradient_table [RECORD_LIMIT];
   logic [287:0] drain_table [RECORD_LIMIT];
@@ -146,6 +152,7 @@
   int out_mode;
   bit gradient_gaps;
   bit irq_checks;
+  bit info_checks;
 
   // software view of the registers
   logic [7:0] mask_register;
@@ -175,6 +182,10 @@
   int core_release_edges;
   int apb_reset_edges;
   int apb_release_edges;
+  longint pclk_edges;
+  bit irq_watch;
+  longint irq_rise_edge;
+  int stream_count;
 
   // workload figures
   longint link_first_edge;
@@ -288,6 +299,11 @@
     return int'(round_table[r][111:96]);
   endfunction
 
+  // ERROR_INFO of the round, in the records of cases that carry it
+  function automatic logic [31:0] round_info(int r);
+    return round_table[r][159:128];
+  endfunction
+
   function automatic bit next_round_flag(int r, int flag);
     return r + 1 < round_count && (round_flags(r + 1) & flag) != 0;
   endfunction
@@ -300,7 +316,7 @@
     int drains;
     prefix = {"tests/cases/", name};
     for (int i = 0; i < ROUND_LIMIT; i++) begin
-      round_table[i] = {128{1'b1}};
+      round_table[i] = {160{1'b1}};
     end
     for (int i = 0; i < FLIT_LIMIT; i++) begin
       flit_table[i] = '0;
@@ -376,6 +392,7 @@
   end
 
   always @(posedge pclk) begin
+    pclk_edges <= pclk_edges + 1;
     if (!presetn) begin
       apb_reset_edges <= apb_reset_edges + 1;
       apb_release_edges <= 0;
@@ -617,6 +634,13 @@
     end
   end
 
+  // first edge with irq high, for the clear and event sweep
+  always @(negedge pclk) begin
+    if (irq_watch && irq && irq_rise_edge < 0) begin
+      irq_rise_edge = pclk_edges;
+    end
+  end
+
   // pready is low only while the APB logic is in reset; each wrong stretch is reported once
   always @(negedge pclk) begin
     if (watch_on) begin
@@ -895,7 +919,7 @@
   endtask
 
   // round control: the next round's mask, then the checks once the drain is done
-  task automatic check_registers(int r, logic [3:0] expected_errors);
+  task automatic check_registers(int r, logic [3:0] expected_errors, logic [31:0] expected_info);
     logic [31:0] error_bits;
     logic [31:0] irq_status;
     wait_pclk(STATUS_DELAY + 6);
@@ -903,6 +927,16 @@
     if (error_bits[3:0] != expected_errors || error_bits[31:4] != 0) begin
       miss($sformatf("after round %0d ERROR reads %08h, expected %08h", r, error_bits, {28'h0, expected_errors}));
     end
+
+    // each part is cleared with its own bit only
+    if (info_checks) begin
+      expect_register(REG_ERROR_INFO, expected_info, 32'hFFFF_FFFF, $sformatf("ERROR_INFO after round %0d", r));
+      apb_write(REG_ERROR, 32'h0);
+      expect_register(REG_ERROR_INFO, expected_info, 32'hFFFF_FFFF, "ERROR_INFO after writing zeros to ERROR");
+      apb_write(REG_ERROR, 32'h1);
+      expect_register(REG_ERROR_INFO, expected_info & INFO_DROP, 32'hFFFF_FFFF, "ERROR_INFO after clearing ERROR.INDEX");
+      expect_register(REG_ERROR, {28'h0, expected_errors & 4'hE}, 32'hFFFF_FFFF, "ERROR after clearing ERROR.INDEX");
+    end
     if (irq_checks) begin
       apb_read(REG_IRQ_STATUS, irq_status);
       if (irq_status[31:0] != {30'h0, expected_errors != 0, 1'b1}) begin
@@ -930,6 +964,9 @@
       apb_write(REG_IRQ_ENABLE, irq_enable_register);
     end
     expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after write one to clear");
+    if (info_checks) begin
+      expect_register(REG_ERROR_INFO, 32'h0, 32'hFFFF_FFFF, "ERROR_INFO after write one to clear");
+    end
     expect_register(REG_ROUND_COUNT, rounds_since_reset, 32'hFFFF_FFFF, "ROUND_COUNT");
     expect_register(REG_ENTRY_COUNT, entries_since_reset, 32'hFFFF_FFFF, "ENTRY_COUNT");
 
@@ -943,7 +980,9 @@
 
   task automatic control_thread(int first, int last);
     logic [3:0] group_errors;
+    logic [31:0] group_info;
     group_errors = '0;
+    group_info = '0;
     for (int r = first; r <= last && !abort_traffic; r++) begin
       if (r + 1 < round_count) begin
         if (next_round_flag(r, EARLY_MASK)) begin
@@ -964,10 +1003,19 @@
       if (abort_traffic) begin
         break;
       end
+
+      // a part is taken by the first round of the group that has its event
+      if (!group_errors[0]) begin
+        group_info |= round_info(r) & INFO_INDEX;
+      end
+      if (!group_errors[1]) begin
+        group_info |= round_info(r) & INFO_DROP;
+      end
       group_errors |= round_errors(r);
       if (r == last || !next_round_flag(r, AT_ONCE)) begin
-        check_registers(r, group_errors);
+        check_registers(r, group_errors, group_info);
         group_errors = '0;
+        group_info = '0;
       end
       checked_round = r;
     end
@@ -1399,7 +1447,7 @@
     wait_pclk(STATUS_DELAY);
 
     // reset values
-    expect_register(REG_ID, 32'h5244_0100 | BANKS, 32'hFFFF_FFFF, "ID");
+    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
     expect_register(REG_PEER_MASK, 32'hFF, 32'hFFFF_FFFF, "PEER_MASK reset value");
     expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
@@ -1409,14 +1457,15 @@
     expect_register(REG_STALL_COUNT, 32'h0, 32'hFFFF_FFFF, "STALL_COUNT reset value");
     expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
     expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
+    expect_register(REG_ERROR_INFO, 32'h0, 32'hFFFF_FFFF, "ERROR_INFO reset value");
     if (irq !== 1'b0) begin
       miss("irq is not low after reset");
     end
 
     // unmapped addresses
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < 4; i++) begin
       logic [11:0] address;
-      address = i == 0 ? 12'h028 : i == 1 ? 12'h02C : i == 2 ? 12'h108 : i == 3 ? 12'h804 : 12'hFFC;
+      address = i == 0 ? 12'h02C : i == 1 ? 12'h108 : i == 2 ? 12'h804 : 12'hFFC;
       apb_transfer(1'b0, address, '0, 1'b1, data, error);
       if (!error || data != 0) begin
         miss($sformatf("read of unmapped %03h gives %08h with pslverr %0b", address, data, error));
@@ -1431,7 +1480,7 @@
     expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped writes");
 
     // the two low address bits are ignored
-    expect_register(12'h003, 32'h5244_0100 | BANKS, 32'hFFFF_FFFF, "ID at offset 3");
+    expect_register(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at offset 3");
     apb_write(12'h00B, 32'h33);
     expect_register(REG_PEER_MASK, 32'h33, 32'hFFFF_FFFF, "PEER_MASK written at offset 0x00B");
 
@@ -1448,19 +1497,20 @@
     expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE cleared");
 
     // read-only registers ignore writes without an error
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < 6; i++) begin
       logic [11:0] address;
       address = i == 0 ? REG_ID : i == 1 ? REG_STATUS : i == 2 ? REG_ROUND_COUNT : i == 3 ? REG_ENTRY_COUNT
-                : REG_STALL_COUNT;
+                : i == 4 ? REG_STALL_COUNT : REG_ERROR_INFO;
       apb_transfer(1'b1, address, 32'hFFFF_FFFF, 1'b1, data, error);
       if (error) begin
         miss($sformatf("write to read-only %03h ends with pslverr", address));
       end
     end
-    expect_register(REG_ID, 32'h5244_0100 | BANKS, 32'hFFFF_FFFF, "ID after a write");
+    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
     expect_register(REG_ROUND_COUNT, 32'h0, 32'hFFFF_FFFF, "ROUND_COUNT after a write");
     expect_register(REG_ENTRY_COUNT, 32'h0, 32'hFFFF_FFFF, "ENTRY_COUNT after a write");
     expect_register(REG_STALL_COUNT, 32'h0, 32'hFFFF_FFFF, "STALL_COUNT after a write");
+    expect_register(REG_ERROR_INFO, 32'h0, 32'hFFFF_FFFF, "ERROR_INFO after a write");
     wait_pclk(STATUS_DELAY);
     expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
 
@@ -1614,6 +1664,306 @@
     port_sweep(RESET_BOTH, "apb", 8);
   endtask
 
+  // error information: events and the ERROR_INFO words they leave
+  function automatic logic [31:0] info_word(logic [14:0] field, logic [2:0] index_peer, logic [2:0] drop_peer);
+    return {5'h0, drop_peer, 5'h0, index_peer, 1'b0, field};
+  endfunction
+
+  // one valid slot at the given 15-bit field {bits 30:29, index}, every other slot invalid
+  function automatic logic [255:0] outside_flit(logic [14:0] field, int slot_number);
+    logic [255:0] data;
+    data = '0;
+    data[32 * slot_number +: 32] = {1'b1, field, 16'h3F80};
+    return data;
+  endfunction
+
+  task automatic send_index_event(logic [2:0] peer, logic [14:0] field);
+    send_flit(peer, 1'b0, outside_flit(field, int'(field[2:0])));
+  endtask
+
+  // peers 6 and 7 are outside the directed part's mask 0x3F, so their flits are dropped
+  task automatic send_drop_event(logic [2:0] peer);
+    send_flit(peer, 1'b0, outside_flit(15'h7FFF, 0));
+  endtask
+
+  task automatic expect_error_info(logic [1:0] bits, logic [31:0] info, string what);
+    expect_register(REG_ERROR, {30'h0, bits}, 32'hFFFF_FFFF, {what, ", ERROR"});
+    expect_register(REG_ERROR_INFO, info, 32'hFFFF_FFFF, {what, ", ERROR_INFO"});
+  endtask
+
+  // index events at fields 0x1000 + n from peers 1 to 5, every fourth flit dropped from peer 6 or 7
+  task automatic error_stream();
+    logic [2:0] peer;
+    stream_count = 0;
+    wait_clk_drive();
+    while (!abort_traffic) begin
+      if (stream_count % 4 == 3) begin
+        peer = 3'(6 + (stream_count / 4) % 2);
+        link_offer(peer, 1'b0, outside_flit(15'h7FFF, stream_count % 8));
+      end else begin
+        peer = 3'(1 + stream_count % 5);
+        link_offer(peer, 1'b0, outside_flit(15'h1000 | 15'(stream_count), stream_count % 8));
+      end
+      wait_link_taken("error stream flit");
+      stream_count++;
+    end
+    link_valid = 1'b0;
+  endtask
+
+  // each part is either 0 with its bit or belongs to a flit of the stream
+  task automatic expect_stream_info(string what);
+    logic [31:0] error_bits;
+    logic [31:0] info;
+    int number;
+    apb_read(REG_ERROR, error_bits);
+    apb_read(REG_ERROR_INFO, info);
+    number = int'(info[11:0]);
+    if (error_bits[31:2] != 0 || (info & ~(INFO_INDEX | INFO_DROP)) != 0) begin
+      miss($sformatf("%s: ERROR %08h, ERROR_INFO %08h", what, error_bits, info));
+    end
+    if (!error_bits[0] && (info & INFO_INDEX) != 0) begin
+      miss($sformatf("%s: ERROR.INDEX is 0, yet ERROR_INFO reads %08h", what, info));
+    end
+    if (error_bits[0] && (info[14:12] != 3'b001 || number >= stream_count || number % 4 == 3
+                          || info[18:16] != 3'(1 + number % 5))) begin
+      miss($sformatf("%s: ERROR_INFO %08h names no index event of the stream (%0d flits)", what, info, stream_count));
+    end
+    if (!error_bits[1] && info[26:24] != 0) begin
+      miss($sformatf("%s: ERROR.PEER is 0, yet ERROR_INFO reads %08h", what, info));
+    end
+    if (error_bits[1] && info[26:25] != 2'b11) begin
+      miss($sformatf("%s: DROP_PEER %0d sent no dropped flit", what, info[26:24]));
+    end
+  endtask
+
+  // back on the directed part's mask after a reset of the APB registers
+  task automatic enable_directed();
+    watch_round = -1;
+    watch_mask = 8'h3F;
+    set_peer_mask(8'h3F);
+    set_enable(1'b1);
+  endtask
+
+  // a reset in a stream of later events, with both parts held, and a read in the first cycle after it
+  task automatic reset_in_stream(int which, int offset, logic [14:0] field, logic [2:0] index_peer,
+                                 logic [2:0] drop_peer);
+    logic [31:0] held;
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic error;
+    held = info_word(field, index_peer, drop_peer);
+    apb_write(REG_ERROR, 32'h3);
+    send_index_event(index_peer, field);
+    send_drop_event(drop_peer);
+    wait_pclk(STATUS_DELAY + 6);
+    expect_error_info(2'b11, held, "both parts before the reset");
+
+    stream_count = 0;
+    fork
+      begin
+        traffic_threads++;
+        error_stream();
+        traffic_threads--;
+      end
+      begin
+        wait (stream_count >= 12);
+        repeat (offset) @(posedge clk);
+        #(clk_period * 0.3);
+        reset_pulse(which, 40.0);
+      end
+    join
+
+    // rst_n alone keeps both parts, presetn clears them
+    expected = which == RESET_CORE ? held : 32'h0;
+    apb_transfer(1'b0, REG_ERROR_INFO, '0, 1'b0, data, error);
+    if (data != expected || error) begin
+      miss($sformatf("reset %0d: ERROR_INFO read in the first cycle after the release gives %08h with pslverr %0b, expected %08h",
+                     which, data, error, expected));
+    end
+    if ((which & RESET_APB) != 0) begin
+      enable_directed();
+    end
+    wait_pclk(STATUS_DELAY + 6);
+    expect_error_info(which == RESET_CORE ? 2'b11 : 2'b00, expected, $sformatf("after reset %0d in the stream", which));
+
+    // taken again
+    apb_write(REG_ERROR, 32'h3);
+    send_drop_event(3'(13 - drop_peer));
+    send_index_event(3'(6 - index_peer), ~field | 15'h1000);
+    wait_pclk(STATUS_DELAY + 6);
+    expect_error_info(2'b11, info_word(~field | 15'h1000, 3'(6 - index_peer), 3'(13 - drop_peer)),
+                      $sformatf("first events after reset %0d", which));
+  endtask
+
+  // Both bits clear, then a stream of events and a core reset that falls the given number of cycles
+  // after its first flit. Each trial starts from a core reset at the same phase of both clocks, so
+  // that delays 0 to 47 put the reset in every cycle from the first event to the arrival of its
+  // snapshot and beyond.
+  task automatic reset_after_first_event(int delay);
+    apb_write(REG_ERROR, 32'h3);
+    wait_pclk_drive();
+    #0.35;
+    reset_pulse(RESET_CORE, 40.0);
+    stream_count = 0;
+    fork
+      begin
+        traffic_threads++;
+        error_stream();
+        traffic_threads--;
+      end
+      begin
+        wait (stream_count >= 1);
+        repeat (delay) @(posedge clk);
+        #(clk_period * 0.3);
+        reset_pulse(RESET_CORE, 40.0);
+      end
+    join
+    wait_pclk(STATUS_DELAY + 6);
+    expect_stream_info($sformatf("core reset %0d cycles after the first event of a stream", delay));
+  endtask
+
+  // A write of 1 to the ERROR bit swept over the edges around the arrival of a new event, while
+  // the bit holds an older one. Each trial starts from a core reset at the same phase of both
+  // clocks, so the event arrives at the same pclk edge every time; irq shows that edge, because
+  // it rises one edge after IRQ_STATUS.ERROR is set.
+  task automatic clear_event_sweep(bit drop_kind);
+    logic [1:0] kind_bit;
+    logic [31:0] held;
+    logic [31:0] taken;
+    logic [31:0] data;
+    logic [31:0] error_bits;
+    logic [31:0] info;
+    logic error;
+    longint release_edge;
+    longint arrival;
+    longint write_edge;
+    longint completed;
+    int last_kept;
+    kind_bit = drop_kind ? 2'b10 : 2'b01;
+    held = drop_kind ? info_word('0, '0, 3'd6) : info_word(15'h1234, 3'd1, '0);
+    taken = drop_kind ? info_word('0, '0, 3'd7) : info_word(15'h6B5A, 3'd4, '0);
+    arrival = -1;
+    last_kept = -1;
+    irq_enable_register = 32'h2;
+    apb_write(REG_IRQ_ENABLE, irq_enable_register);
+
+    // trial 0 writes long before the event and finds its edge; trials 1 to 7 write from three edges
+    // before it to three after
+    for (int trial = 0; trial < 8; trial++) begin
+      apb_write(REG_ERROR, 32'h3);
+      if (drop_kind) begin
+        send_drop_event(3'd6);
+      end else begin
+        send_index_event(3'd1, 15'h1234);
+      end
+      wait_pclk(STATUS_DELAY + 6);
+      expect_error_info(kind_bit, held, "older event before the sweep");
+      apb_write(REG_IRQ_STATUS, 32'h3);
+
+      wait_pclk_drive();
+      #0.35;
+      reset_pulse(RESET_CORE, 40.0);
+      release_edge = pclk_edges;
+      apb_transfer(1'b0, REG_ERROR_INFO, '0, 1'b0, data, error);
+      if (data != held || error) begin
+        miss($sformatf("ERROR_INFO read in the first cycle after rst_n gives %08h with pslverr %0b, expected %08h",
+                       data, error, held));
+      end
+
+      irq_rise_edge = -1;
+      irq_watch = 1;
+      write_edge = trial == 0 ? release_edge + 6 : release_edge + arrival + trial - 4;
+      fork
+        begin
+          if (drop_kind) begin
+            send_drop_event(3'd7);
+          end else begin
+            send_index_event(3'd4, 15'h6B5A);
+          end
+        end
+        begin
+          logic [31:0] unused;
+          logic write_error;
+          do begin
+            wait_pclk_drive();
+          end while (pclk_edges < write_edge - 2);
+          apb_transfer(1'b1, REG_ERROR, {30'h0, kind_bit}, 1'b0, unused, write_error);
+          completed = pclk_edges;
+        end
+      join
+      wait_pclk(STATUS_DELAY + 6);
+      irq_watch = 0;
+      if (completed != write_edge) begin
+        fatal($sformatf("sweep write completed at edge %0d, aimed at %0d", completed, write_edge));
+      end
+      if (irq_rise_edge < 0) begin
+        if (trial == 0) begin
+          fatal("irq did not rise for an event that set a cleared ERROR bit");
+        end
+      end else if (trial == 0) begin
+        arrival = irq_rise_edge - 1 - release_edge;
+      end else if (irq_rise_edge - 1 - release_edge != arrival) begin
+        miss($sformatf("sweep trial %0d: the event arrived at edge %0d after the release, in trial 0 at %0d",
+                       trial, irq_rise_edge - 1 - release_edge, arrival));
+      end
+
+      // the event wins at its own edge and before it; after it the write clears the bit and its part
+      apb_read(REG_ERROR, error_bits);
+      apb_read(REG_ERROR_INFO, info);
+      if (write_edge - release_edge <= arrival) begin
+        if (error_bits != {30'h0, kind_bit} || info != taken) begin
+          miss($sformatf("write %0d edges from the event's arrival: ERROR %08h ERROR_INFO %08h, expected %08h and %08h",
+                         write_edge - release_edge - arrival, error_bits, info, {30'h0, kind_bit}, taken));
+        end
+        last_kept = trial;
+      end else if (error_bits != 0 || info != 0) begin
+        miss($sformatf("write %0d edges after the event's arrival: ERROR %08h ERROR_INFO %08h, expected both 0",
+                       write_edge - release_edge - arrival, error_bits, info));
+      end
+    end
+    if (last_kept != 4) begin
+      miss($sformatf("no sweep write met the event's arrival edge (last kept in trial %0d)", last_kept));
+    end
+    $display("clear and event sweep, %s: event at edge %0d after the release", drop_kind ? "DROP_PEER" : "INDEX",
+             arrival);
+    irq_enable_register = 32'h0;
+    apb_write(REG_IRQ_ENABLE, irq_enable_register);
+    apb_write(REG_IRQ_STATUS, 32'h3);
+    apb_write(REG_ERROR, 32'h3);
+  endtask
+
+  task automatic test_error_info();
+    logic [31:0] data;
+    logic error;
+    start_engine(round_mask(0));
+    info_checks = 1;
+    prepare_round(0);
+    run_rounds(0, round_count - 1);
+    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+
+    // the directed part runs in an open round of mask 0x3F, which the case leaves behind
+    if (mask_register != 8'h3F) begin
+      fatal("the error_info case must end on a round of mask 0x3F");
+    end
+    send_index_event(3'd2, 15'h5A5A);
+    send_drop_event(3'd7);
+    wait_pclk(STATUS_DELAY + 6);
+    apb_transfer(1'b1, REG_ERROR_INFO, 32'hFFFF_FFFF, 1'b1, data, error);
+    if (error) begin
+      miss("write to read-only ERROR_INFO ends with pslverr");
+    end
+    expect_register(12'h02B, info_word(15'h5A5A, 3'd2, 3'd7), 32'hFFFF_FFFF, "ERROR_INFO at offset 0x02B after a write");
+
+    reset_in_stream(RESET_BOTH, 3, 15'h1357, 3'd3, 3'd6);
+    clear_event_sweep(1'b0);
+    clear_event_sweep(1'b1);
+    reset_in_stream(RESET_CORE, 5, 15'h4321, 3'd2, 3'd7);
+    for (int delay = 0; delay < 48; delay++) begin
+      reset_after_first_event(delay);
+    end
+    reset_in_stream(RESET_APB, 7, 15'h7ACE, 3'd5, 3'd6);
+  endtask
+
   // watchdog
   initial begin
     real limit_us;
@@ -1632,6 +1982,10 @@
     core_release_edges = 0;
     apb_reset_edges = 0;
     apb_release_edges = 0;
+    pclk_edges = 0;
+    irq_watch = 0;
+    irq_rise_edge = -1;
+    stream_count = 0;
     watch_on = 0;
     watch = WATCH_CLEAR;
     watch_round = 0;
@@ -1661,6 +2015,7 @@
     out_mode = OUT_ALWAYS;
     gradient_gaps = 0;
     irq_checks = 0;
+    info_checks = 0;
     mask_register = 8'hFF;
     enable_register = 1'b0;
     irq_enable_register = '0;
@@ -1721,6 +2076,8 @@
       test_reset(RESET_APB);
     end else if (test_name == "reset_both") begin
       test_reset_both();
+    end else if (test_name == "error_info") begin
+      test_error_info();
     end else begin
       fatal($sformatf("unknown test %s", test_name));
     end
