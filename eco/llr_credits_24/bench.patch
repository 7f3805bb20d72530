--- a/tb/sdm_top_tb.sv
+++ b/tb/sdm_top_tb.sv
@@ -5,7 +5,7 @@
 
     import sdm_reference_pkg::*;
 
-    localparam int LLR_CREDITS = 32;
+    localparam int LLR_CREDITS = 24;
     localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
     // symbol outcomes in the design model
@@ -626,6 +626,9 @@
     bit measure_active = 0;
     longint measure_words = 0;
     longint measure_cycles = 0;
+    bit word_log = 0;
+    longint word_cycles [$];
+    longint extra_credit_cycles [$];
 
     function automatic void monitor_outputs();
         if (measure_active)
@@ -634,6 +637,8 @@
             words_seen++;
             if (measure_active)
                 measure_words++;
+            if (word_log)
+                word_cycles.push_back(cycle);
             if (outstanding >= LLR_CREDITS)
                 fail("an LLR word was sent without a credit");
             outstanding++;
@@ -925,6 +930,8 @@
             void'(credit_due.pop_front());
         end
         llr_credit = credit_value;
+        if (have_item && item.extra_credit && word_log)
+            extra_credit_cycles.push_back(cycle);
         if (credit_value && rst_n && high_edges >= 2) begin
             if (credit_return)
                 outstanding--;
@@ -1425,6 +1432,50 @@
             note($sformatf("%s: status word %h", where, word));
     endtask
 
+    // The count and overflow fields against stated figures, and the whole word against the model
+    task automatic check_credit_count(string where, int count, bit overflow);
+        bit [63:0] word;
+        status_snapshot(word);
+        if (int'(word[37:32]) != count)
+            fail($sformatf("%s: credit count reads %0d, expected %0d", where, word[37:32], count));
+        if (word[16] != overflow)
+            fail($sformatf("%s: credit overflow reads %0d, expected %0d", where, word[16], overflow));
+        if (word != expected_status())
+            fail($sformatf("%s: status word %h, expected %h", where, word, expected_status()));
+        else
+            note($sformatf("%s: status word %h", where, word));
+    endtask
+
+    function automatic void script_extra_credit();
+        script_item_t item;
+        item = idle_item();
+        item.extra_credit = 1;
+        script.push_back(item);
+    endfunction
+
+    task automatic wait_outstanding(string where, int count, int limit);
+        int waited;
+        waited = 0;
+        while (outstanding < count && waited < limit) begin
+            @(posedge clk);
+            waited++;
+        end
+        if (outstanding < count)
+            fail($sformatf("%s: %0d words sent in %0d cycles, %0d expected", where, outstanding, waited, count));
+    endtask
+
+    // Every credit out, then no word may leave for 40 cycles although words wait
+    task automatic wait_credits_spent(string where, int limit);
+        longint words_before;
+        wait_outstanding(where, LLR_CREDITS, limit);
+        words_before = words_seen;
+        run_cycles(40);
+        if (pending_words() == 0)
+            fail($sformatf("%s: no word waits behind the empty counter (bench error)", where));
+        if (words_seen != words_before)
+            fail($sformatf("%s: %0d words sent with the counter at zero", where, words_seen - words_before));
+    endtask
+
     // Background ring jobs run beside the test sequence
 
     int background_job = 0;
@@ -1701,8 +1752,12 @@
         block_max = 256;
         estimate_delay_min = 0;
         estimate_delay_max = 2;
-        credit_delay_min = 0;
-        credit_delay_max = 0;
+
+        // A credit returned d cycles after its word is sampled at the (d + 1)th edge after
+        // the edge that raised llr_valid. The latest edge that keeps full rate is the
+        // (LLR_CREDITS - 4)th, the 20th for 24 credits.
+        credit_delay_min = LLR_CREDITS - 5;
+        credit_delay_max = LLR_CREDITS - 5;
         forced_length[0].push_back(2);
         forced_length[1].push_back(2);
 
@@ -1729,6 +1784,22 @@
         if (measure_words < measure_cycles)
             fail($sformatf("sustained rate %0.4f LLR words per cycle, 1.0 expected",
                            real'(measure_words) / real'(measure_cycles)));
+
+        // one edge later each credit comes round every LLR_CREDITS + 1 cycles
+        credit_delay_min = LLR_CREDITS - 4;
+        credit_delay_max = LLR_CREDITS - 4;
+        run_cycles(200);
+        measure_words = 0;
+        measure_cycles = 0;
+        measure_active = 1;
+        run_cycles(1000);
+        measure_active = 0;
+        note($sformatf("credits at edge %0d: %0d LLR words in %0d cycles", LLR_CREDITS - 3, measure_words,
+                       measure_cycles));
+        if (measure_words * (LLR_CREDITS + 1) < measure_cycles * LLR_CREDITS - (LLR_CREDITS + 1)
+            || measure_words * (LLR_CREDITS + 1) > measure_cycles * LLR_CREDITS + (LLR_CREDITS + 1))
+            fail($sformatf("credits at edge %0d: %0d LLR words in %0d cycles, %0d expected", LLR_CREDITS - 3,
+                           measure_words, measure_cycles, measure_cycles * LLR_CREDITS / (LLR_CREDITS + 1)));
         minimum_words = 2500;
         finish_run();
     endtask
@@ -2017,13 +2088,37 @@
         start_generator();
         run_cycles(1200);
 
-        // once more in heavy traffic with a credit stall
+        // Once more in heavy traffic with every credit outstanding and a credit at E1.
+        // The counter restarts full and ignores that credit, so with the stall held on
+        // exactly LLR_CREDITS words leave and the overflow bit stays clear.
         credit_stall = 1;
         run_cycles(300);
+        if (outstanding != LLR_CREDITS)
+            fail($sformatf("%0d credits outstanding after 300 stalled cycles, expected %0d", outstanding,
+                           LLR_CREDITS));
         rst_request = 0;
         run_cycles(2);
+        rst_request = 1;
+        script_idle(1);
+        script_extra_credit();
+        wait_credits_spent("after rst_n with every credit outstanding", 3000);
+        check_credit_count("after rst_n with every credit outstanding", 0, 0);
         credit_stall = 0;
+        run_cycles(300);
+
+        // again with credits returning, and a credit at E2 that the full counter drops
+        if (outstanding == 0)
+            fail("no credit outstanding before rst_n (bench error)");
+        rst_request = 0;
+        run_cycles(2);
+        credit_stall = 1;
         rst_request = 1;
+        script_idle(2);
+        script_extra_credit();
+        wait_credits_spent("after rst_n with an E2 credit in traffic", 3000);
+        check_credit_count("after rst_n with an E2 credit in traffic", 0, 1);
+        status_clear();
+        credit_stall = 0;
         run_cycles(900);
 
         // the shortest reset the integration notes allow, four edges low
@@ -2252,6 +2347,7 @@
         int length;
 
         begin_test(2, 0);
+        check_credit_count("after rst_n", LLR_CREDITS, 0);
         script_alignment();
         wait_script();
         start_generator();
@@ -2269,18 +2365,70 @@
         status_clear();
         check_status("after status clear");
 
-        // one credit too many
-        begin
-            script_item_t item;
-            item = idle_item();
-            item.extra_credit = 1;
-            script.push_back(item);
-        end
+        // one credit too many: the full counter drops it
+        check_credit_count("before a credit beyond LLR_CREDITS", LLR_CREDITS, 0);
+        script_extra_credit();
         wait_script();
         run_cycles(4);
-        check_status("after a credit beyond LLR_CREDITS");
+        check_credit_count("after a credit beyond LLR_CREDITS", LLR_CREDITS, 1);
         status_clear();
 
+        // Credits run out with the decoder stalled. A block of 10 leaves 14 credits, so
+        // exactly 14 words of the next block of 30 leave, on consecutive cycles.
+        begin
+            int phase_var;
+            int noise_var;
+            credit_stall = 1;
+            random_estimate(phase_var, noise_var);
+            script_random_block(0, 10, phase_var, noise_var);
+            wait_outstanding("a block of 10 with the decoder stalled", 10, 2000);
+            run_cycles(20);
+            check_credit_count("with 10 credits outstanding", LLR_CREDITS - 10, 0);
+            word_cycles.delete();
+            word_log = 1;
+            random_estimate(phase_var, noise_var);
+            script_random_block(1, 30, phase_var, noise_var);
+            wait_credits_spent("a block of 30 on 14 credits", 2000);
+            if (word_cycles.size() != LLR_CREDITS - 10 || pending_words() != 40 - LLR_CREDITS)
+                fail($sformatf("%0d words of the block of 30 sent and %0d waiting, expected %0d and %0d",
+                               word_cycles.size(), pending_words(), LLR_CREDITS - 10, 40 - LLR_CREDITS));
+            foreach (word_cycles[k])
+                if (word_cycles[k] != word_cycles[0] + k)
+                    fail($sformatf("word %0d of the block of 30 at edge %0d, expected %0d", k, word_cycles[k],
+                                   word_cycles[0] + k));
+            if (word_cycles.size() > 0)
+                note($sformatf("block of 30: words at edges %0d to %0d, then none", word_cycles[0],
+                               word_cycles[word_cycles.size() - 1]));
+            check_credit_count("with every credit outstanding", 0, 0);
+        end
+
+        // At zero a credit sampled at edge c allows a send at c + 2 and a word at c + 4.
+        // The bench drives each credit in the cycle before c, so the word follows 5 cycles later.
+        word_cycles.delete();
+        extra_credit_cycles.delete();
+        script_extra_credit();
+        script_idle(9);
+        script_extra_credit();
+        script_extra_credit();
+        script_extra_credit();
+        wait_script();
+        run_cycles(20);
+        if (word_cycles.size() != extra_credit_cycles.size())
+            fail($sformatf("%0d credits returned at zero gave %0d words", extra_credit_cycles.size(),
+                           word_cycles.size()));
+        for (int k = 0; k < word_cycles.size() && k < extra_credit_cycles.size(); k++)
+            if (word_cycles[k] != extra_credit_cycles[k] + 5)
+                fail($sformatf("credit sampled at edge %0d gave a word at edge %0d, expected %0d",
+                               extra_credit_cycles[k] + 1, word_cycles[k], extra_credit_cycles[k] + 5));
+            else
+                note($sformatf("credit sampled at edge %0d, word at edge %0d", extra_credit_cycles[k] + 1,
+                               word_cycles[k]));
+        word_log = 0;
+        check_credit_count("after four credits at zero", 0, 0);
+        credit_stall = 0;
+        wait_quiet(10000);
+        check_credit_count("after the stall", LLR_CREDITS, 0);
+
         // symbol buffer overflow in mid-block: 256 + 200 fit, the third block overflows
         stream_enable[1] = 0;
         throttle[0] = 0;
@@ -2380,7 +2528,7 @@
         generator_enable = 0;
 
         // Busy weights node and collect before done. With the decoder stalled the issue
-        // stops after 32 + 512 symbols, which is not a multiple of the block length, so
+        // stops after 24 + 512 symbols, which is not a multiple of the block length, so
         // a block that took the current set stays unfinished and keeps that set in use.
         credit_stall = 1;
         feed_percent = 100;
