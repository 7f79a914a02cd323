diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -101,12 +101,14 @@
 47       capture armed or active
 32       pass running (from ADAPT or COMBINE acceptance to its response)
 27:16    capture end: sample words written to the banks (0 to 3,584)
-15:8     kind 0x89 (STATUS) only: design revision, major in 15:12 and minor in 11:8 (see Releases)
+15:8     STATUS with code OK only: design revision, major in 15:12 and minor in 11:8 (see Releases)
 1:0      capture end: read index
 =======  ==========================================================================
 
 Other bits are zero. After a READ_TAPS response with code OK, ten words follow in the LOAD_TAPS layout, each tap sign-extended to 16 bits.
-The revision goes with the kind, not the code, so the BAD_OPCODE response to an unknown opcode whose bits 5:0 are 9 (0x49, 0x89, 0xC9) carries it too.
+Only a STATUS response with code OK carries the revision.
+The BAD_OPCODE response to an unknown opcode whose bits 5:0 are 9 (0x49, 0x89, 0xC9) and the LENGTH response to a STATUS packet of two or more words have the STATUS kind, but bits 15:8 are zero in them as in every other response and event.
+Release 2.0 put the revision into every response of kind 0x89, whatever its code.
 The flags show the state after the response or event has taken effect: a CAPTURE response shows the capture armed, ADAPT and COMBINE responses show no pass running, and the pass-end event, whose code is always OK, shows the pass still running.
 
 =====  ==============  =====================================================================
@@ -222,14 +224,15 @@
 All releases have the same ports and packets.
 They differ in the detector output and in the revision that STATUS returns:
 
-=======  ==========================================================  =========
+=======  ==========================================================  ====================================
 release  ``det_data``                                                bits 15:8
-=======  ==========================================================  =========
+=======  ==========================================================  ====================================
 1.0      rounded sum, can be -128 (0x80)                             0x00
 1.0.1    as 1.0                                                      0x00
 1.1      as 1.0 (the 900 MHz grade)                                  0x00
 1.2      limited to -127..127 by an ECO on the 1.x layouts           0x00
-2.0      limited to -127..127 in the RTL                             0x20
-=======  ==========================================================  =========
+2.0      limited to -127..127 in the RTL                             0x20 in every response of kind 0x89
+2.1      as 2.0 (a metal-only ECO on the 2.0 layouts)                0x21 in a STATUS with code OK only
+=======  ==========================================================  ====================================
 
 From 2.0 each revision bit is wired to one of a pair of tie cells, so a metal-only release can change the revision.
diff -ruN a/rtl/mrc_response_queue.sv b/rtl/mrc_response_queue.sv
--- a/rtl/mrc_response_queue.sv
+++ b/rtl/mrc_response_queue.sv
@@ -97,7 +97,9 @@
     end else begin
       word_in[63:56] = parser_kind;
       word_in[55:48] = parser_code;
-      if (parser_kind == (KIND_RESPONSE | OP_STATUS)) begin
+      // Only code bits 2:0 are compared, as in the metal fix. The parser's codes fit in them, and its
+      // upper code flops are zero from the first header on.
+      if (parser_kind == (KIND_RESPONSE | OP_STATUS) && parser_code[2:0] == CODE_OK[2:0]) begin
         word_in[15:8] = revision;
       end
     end
diff -ruN a/rtl/mrc_revision.sv b/rtl/mrc_revision.sv
--- a/rtl/mrc_revision.sv
+++ b/rtl/mrc_revision.sv
@@ -1,7 +1,7 @@
 // Design revision byte, one metal-programmable tie cell pair per bit.
 module mrc_revision (output logic [7:0] revision);
 
-  localparam logic [7:0] REVISION = 8'h20;   // major 2, minor 0
+  localparam logic [7:0] REVISION = 8'h21;   // major 2, minor 1
 
   logic [7:0] high;
   logic [7:0] low;
diff -ruN a/tb/petrel_mrc_tb.sv b/tb/petrel_mrc_tb.sv
--- a/tb/petrel_mrc_tb.sv
+++ b/tb/petrel_mrc_tb.sv
@@ -8,8 +8,8 @@
   localparam int RESET_CYCLES = 32;                   // minimum reset length of each clock
   localparam int RESET_SETTLE = 48;                   // rst_n rise to the ports taking transfers
   localparam int ARMING_CH_CYCLES = 8;
-  localparam string CASES = "tests/cases";
-  localparam logic [7:0] REVISION = 8'h20;            // STATUS bits 15:8, release 2.0
+  localparam string CASES = "build/eco/tests/cases";
+  localparam logic [7:0] REVISION = 8'h21;            // STATUS bits 15:8 with code OK, release 2.1
 
   // CLOCKS AND RESETS
   logic clk = 1'b0;
@@ -659,10 +659,12 @@
     logic [63:0] spare;
     spare = 64'h0000_00fe_f000_fffc;
     if (word[63:56] != KIND_CAPTURE_END) spare |= 64'h0000_0000_0fff_0003;
-    if (word[63:56] == (KIND_RESPONSE | OP_STATUS)) begin
+    if (word[63:48] == {KIND_RESPONSE | OP_STATUS, CODE_OK}) begin
       spare &= ~64'h0000_0000_0000_ff00;
       if (word[15:8] !== REVISION)
         fail($sformatf("%s: revision %02h, expected %02h (word %016h)", what, word[15:8], REVISION, word));
+    end else if (word[15:8] !== 8'h00) begin
+      fail($sformatf("%s: revision %02h, expected 00 outside an OK STATUS (word %016h)", what, word[15:8], word));
     end
     if ((word & spare) != 0) fail($sformatf("%s: word %016h sets bits that must be zero", what, word));
   endfunction
@@ -803,6 +805,7 @@
   localparam int JOB_ADAPT = 7;
   localparam int JOB_FINISH_COMBINE = 8;
   localparam int JOB_SCENARIO = 9;
+  localparam int JOB_STATUS_KINDS = 10;
 
   int job_kind = 0;
   int job_first = 0;
@@ -976,6 +979,28 @@
 
       JOB_SCENARIO: read_scenario(job_text);
 
+      // Every packet answered with STATUS's kind: opcodes 0x49, 0x89 and 0xC9 in packets of one to three words,
+      // a STATUS with tlast one word late and a STATUS, all sent before the first answer is taken.
+      JOB_STATUS_KINDS: begin
+        for (int i = 1; i <= 3; i++) begin
+          words.delete();
+          words.push_back(header({i[1:0], 6'h09}, '0));
+          repeat (i - 1) words.push_back(header(OP_STATUS, '0));
+          send_packet(words);
+        end
+        words.delete();
+        repeat (2) words.push_back(header(OP_STATUS, '0));
+        send_packet(words);
+        words.delete();
+        words.push_back(header(OP_STATUS, '0));
+        send_packet(words);
+        for (int i = 1; i <= 3; i++)
+          expect_response(OP_STATUS, CODE_BAD_OPCODE, $sformatf("opcode %02h %s", {i[1:0], 6'h09}, job_text), packet);
+        expect_response(OP_STATUS, CODE_LENGTH, {"STATUS with tlast one word late ", job_text}, packet);
+        expect_response(OP_STATUS, CODE_OK, {"STATUS ", job_text}, packet);
+        check_flags(packet.word, {"STATUS ", job_text});
+      end
+
       default: fail($sformatf("unknown bench job %0d", job_kind));
     endcase
     job_done = job_posted;
@@ -1018,6 +1043,10 @@
     perform(JOB_SCENARIO, 0, 0, CODE_OK, name);
   endtask
 
+  task automatic check_status_kinds(input string what);
+    perform(JOB_STATUS_KINDS, 0, 0, CODE_OK, what);
+  endtask
+
   // CAPTURE
   task automatic arm_capture(input int read);
     perform(JOB_ARM, read);
@@ -1525,7 +1554,7 @@
     send_packet(words);
     expect_response(8'h2a, CODE_BAD_OPCODE, "opcode 2a with a READ_TAPS header as its last word", packet);
     expect_quiet("after an unknown opcode with a READ_TAPS header inside", 100);
-    // Opcode 0x49 answers with STATUS's kind, so its response carries the revision as well.
+    // Opcode 0x49 answers with STATUS's kind, but with BAD_OPCODE its response carries no revision.
     words.delete();
     words.push_back({8'h49, 56'h0});
     send_packet(words);
@@ -1996,6 +2025,48 @@
     expect_quiet("after both resets", 200);
   endtask
 
+  // The packets answered with STATUS's kind after the power-on reset, behind a held m_axis, with a capture
+  // armed and after a core reset. Every run sends them once more at its end.
+  task automatic run_revision();
+    packet_t packet;
+    packet_t capture_end;
+    check_status_kinds("after the power-on reset");
+
+    // BEHIND A HELD M_AXIS
+    // The first four answers fill the output register and the queue, so the parser holds the fifth.
+    m_pattern = M_LOW;
+    wait_cycles(2);
+    join_count[8] = 0;
+    fork
+      begin
+        check_status_kinds("behind a held m_axis");
+        join_count[8]++;
+      end
+      begin
+        begin
+          wait_cycles(300);
+          m_pattern = M_RANDOM;
+        end
+        join_count[8]++;
+      end
+    join_none
+    wait (join_count[8] == 2);
+
+    // WITH A CAPTURE ARMED
+    arm_capture(1);
+    check_status_kinds("with a capture armed");
+    send_command(OP_ABORT);
+    capture_on = 1'b0;
+    expect_event(KIND_CAPTURE_END, CODE_ABORTED, "ABORT after the STATUS kinds", capture_end);
+    check_capture_end(capture_end.word, 1, 0, "ABORT after the STATUS kinds");
+    expect_response(OP_ABORT, CODE_OK, "ABORT after the STATUS kinds", packet);
+    if (packet.number < capture_end.number) fail("ABORT response before its capture end");
+
+    // AFTER A CORE RESET
+    core_reset();
+    check_status_kinds("after a core reset");
+  endtask
+
   // MAIN
   bit run_started = 1'b0;
   bit run_finished = 1'b0;
@@ -2043,6 +2114,8 @@
     run_started = 1'b1;
     wait (run_finished);
     expect_quiet("at the end of the run");
+    check_status_kinds("at the end of the run");
+    expect_quiet("after the STATUS kinds at the end of the run");
     if (!failed) begin
       $display("RUN %s finished at %0.1f us, %0d clk cycles", test_name, $realtime / 1000.0, cycle);
       $display("BENCH PASS");
@@ -2065,6 +2138,7 @@
       "late_reset": run_number = 5;
       "both_resets": run_number = 6;
       "low_rail": run_number = 7;
+      "revision": run_number = 8;
       default: fail({"unknown test ", test_name});
     endcase
   end
@@ -2118,4 +2192,10 @@
     run_finished = 1'b1;
   end
 
+  initial begin
+    wait (run_number == 8);
+    run_revision();
+    run_finished = 1'b1;
+  end
+
 endmodule
