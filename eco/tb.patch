--- a/tb/refiner_tb.sv
+++ b/tb/refiner_tb.sv
@@ -21,6 +21,9 @@
   localparam logic [7:0] REG_SAT_GAIN0 = 8'h10;
   localparam logic [7:0] REG_SAT_GAIN3 = 8'h13;
 
+  localparam logic [11:0] UNITY_GAIN = 12'd256;
+  localparam int GAIN_LIMIT = 4095;
+
   localparam int FLAG_RESET_BEFORE = 1;
   localparam int FLAG_PROGRAM = 2;
   localparam int FLAG_EARLY_END = 4;
@@ -217,6 +220,11 @@
   int map_count = 0;
   int word_count = 0;
 
+  // whether a frame closed normally between the last core reset and this frame
+  bit grid_written [0:MAX_FRAMES-1];
+  int unity_words = 0;
+  int blended_words = 0;
+
   function automatic int frame_field(input int frame, input int index);
     return int'(frame_words[frame * 24 + index]);
   endfunction
@@ -261,7 +269,7 @@
 
   task automatic load_case();
     string folder;
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {"build/eco/cases/", case_name, "/"};
     for (int i = 0; i < 4; i++) counts[i] = 0;
     $readmemh({folder, "counts.hex"}, counts);
     frame_count = int'(counts[0]);
@@ -283,6 +291,11 @@
       if (frame_flag(frame, FLAG_CLEAR_UPDATE) && (frame == 0 || !frame_flag(frame, FLAG_RESET_BEFORE)))
         fail($sformatf("case %s: frame %0d can take its update in the clear only after a reset in traffic", case_name, frame));
     end
+    for (int frame = 0; frame < frame_count; frame++) begin
+      grid_written[frame] = 0;
+      if (frame > 0 && !frame_flag(frame, FLAG_RESET_BEFORE))
+        grid_written[frame] = grid_written[frame - 1] || !frame_flag(frame - 1, FLAG_EARLY_END);
+    end
     $display("case %s: %0d frames, %0d pixels, %0d map words, %0d output words",
              case_name, frame_count, pixel_count, map_count, word_count);
   endtask
@@ -366,6 +379,39 @@
     last_progress = core_cycle;
   endfunction
 
+  function automatic logic [11:0] blended_gain(input logic [31:0] weights, input int frame, input int first);
+    int total;
+    total = 128;
+    for (int c = 0; c < 4; c++) total += int'(weights[8*c +: 8]) * frame_field(frame, first + c);
+    total = total >> 8;
+    if (total > GAIN_LIMIT) total = GAIN_LIMIT;
+    return 12'(total);
+  endfunction
+
+  // Until a frame has closed normally since core reset, every word has zero
+  // weights and unity gains. After that both gains are the rounded sums of
+  // the word's own weights times the frame's gain registers.
+  function automatic void check_gains(input logic [57:0] word, input int frame, input int index);
+    logic [31:0] weights;
+    logic [11:0] saturation;
+    logic [11:0] hue;
+    weights = word[31:0];
+    saturation = word[43:32];
+    hue = word[55:44];
+    if (!grid_written[frame]) begin
+      if (weights != 0 || saturation != UNITY_GAIN || hue != UNITY_GAIN)
+        fail($sformatf("frame %0d pixel %0d: weights %08h, gains %03h and %03h before the first weight grid since core reset, expected zero weights and unity gains",
+                       frame, index, weights, saturation, hue));
+      unity_words++;
+    end
+    else begin
+      if (saturation != blended_gain(weights, frame, 13) || hue != blended_gain(weights, frame, 17))
+        fail($sformatf("frame %0d pixel %0d: gains %03h and %03h are not the sums of weights %08h, expected %03h and %03h",
+                       frame, index, saturation, hue, weights, blended_gain(weights, frame, 13), blended_gain(weights, frame, 17)));
+      blended_words++;
+    end
+  endfunction
+
   function automatic void check_word(input logic [57:0] word);
     int index;
     int width;
@@ -380,6 +426,8 @@
     if (failed) return;
     index = word_next - word_start(word_frame);
     width = frame_field(word_frame, 7);
+    check_gains(word, word_frame, index);
+    if (failed) return;
     if (word !== expected[word_next])
       fail($sformatf("frame %0d pixel %0d (x %0d, y %0d): expected %015h, got %015h",
                      word_frame, index, index % width, index / width, expected[word_next], word));
@@ -1084,6 +1132,7 @@
       if (poll > 400) fail($sformatf("STATE reads %02h long after the last frame, expected 01", data));
     end
     $display("case %s: every output word, STATUS %02h and STATE 01 checked", case_name, expected_status(frame_count - 1) | extra_status);
+    $display("gains: %0d words at unity before the first weight grid, %0d blended from their weights", unity_words, blended_words);
   endtask
 
   // frame sequence of a case
