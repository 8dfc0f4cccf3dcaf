// Word file of every llr_ word that jd_tb accepts, for the comparison of two revisions.
module jd_llr_tap;

  localparam int NO_SLOT = 16'hFFFF;

  int          file;
  string       path;
  int          edges;
  int          words;
  logic        front_valid;
  int          front_slot;
  int          front_alternate;
  int          front_number;
  logic        front_known;
  int          front_word;
  int          headers_seen;

  initial begin
    edges = 0;
    words = 0;
    front_valid = 1'b0;
    headers_seen = 0;
    if (!$value$plusargs("llr_file=%s", path))
      path = "llr_words.txt";
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("BENCH FAIL llr_tap: cannot write %s", path);
      $finish;
    end
    $fdisplay(file, "# W slot case word data state match cycle");
    $fdisplay(file, "# H slot header control case cycle");
  end

  // The bench changes its expectation only at the rising edge (and on a reset, while no word can be taken),
  // so the front of its queue is read at the falling edge and belongs to the word taken at the next rising one.
  always @(negedge jd_tb.clk_jd) begin
    front_valid = jd_tb.expect_queue.size() > 0;
    if (front_valid) begin
      front_slot = int'(jd_tb.expect_queue[0].slot);
      front_alternate = int'(jd_tb.expect_queue[0].alternate);
      front_number = int'(jd_tb.expect_queue[0].number);
      front_known = jd_tb.expect_queue[0].known;
    end
    front_word = jd_tb.llr_word;

    // CONTROL as the bench's register model holds it when a header is taken
    if (jd_tb.headers_taken != headers_seen) begin
      string source;
      headers_seen = jd_tb.headers_taken;
      source = "-";
      if (jd_tb.load_state == jd_tb.LOADING && jd_tb.load_slot != NO_SLOT)
        source = $sformatf("%s:%0d", jd_tb.slot_case[jd_tb.load_slot], jd_tb.load_slot);
      $fdisplay(file, "H %0d %0d %04h %s %0d", jd_tb.slots_started, headers_seen, jd_tb.committed_control, source,
                edges);
    end
  end

  always @(posedge jd_tb.clk_jd) begin
    edges = edges + 1;
    if (jd_tb.rst_jd_n && jd_tb.llr_valid === 1'b1 && jd_tb.llr_ready === 1'b1) begin
      logic [31:0] primary;
      logic [31:0] alternate;
      string       state;
      string       match;
      words = words + 1;
      if (!front_valid) begin
        $fdisplay(file, "W - - %0d %08h none - %0d", front_word, jd_tb.llr_data, edges);
      end else begin
        primary = jd_tb.case_llr[jd_tb.slot_llr_base[front_slot] + front_word];
        alternate = '1;
        if (front_alternate != NO_SLOT) begin
          alternate = jd_tb.case_llr[jd_tb.slot_llr_base[front_alternate] + front_word];
          state = $sformatf("either:%0d", front_alternate);
        end else
          state = front_known ? "known" : "unknown";
        match = "";
        if (jd_tb.llr_data[29:0] === primary[29:0])
          match = "P";
        if (front_alternate != NO_SLOT && jd_tb.llr_data[29:0] === alternate[29:0])
          match = {match, "A"};
        if (match == "")
          match = "-";
        $fdisplay(file, "W %0d %s:%0d %0d %08h %s %s %0d", front_number, jd_tb.slot_case[front_slot], front_slot,
                  front_word, jd_tb.llr_data, state, match, edges);
      end
    end
  end

  final begin
    $fdisplay(file, "# end %0d words", words);
    $fclose(file);
  end

endmodule

bind jd_tb jd_llr_tap llr_tap ();
