// Shift and check of every chain, included by the generated scan testbench

  bit pattern [CHAINS][CYCLES + 1];
  int first_known [CHAINS];
  int matched [CHAINS];
  int failures = 0;

  // scan_en settling: the SDC gives the paths from scan_en ten clk cycles, so no clk edge may
  // come within SCAN_EN_SETTLE of a change of scan_en.
  realtime scan_en_changed = 0;
  always @(scan_en) scan_en_changed = $realtime;
  always @(posedge clk) begin
    if ($realtime - scan_en_changed < SCAN_EN_SETTLE) begin
      if (failures < 20) $display("scan_en_settle: clk edge at %0.3f ns, %0.3f ns after scan_en changed (at least %0.4f)",
                                  $realtime, $realtime - scan_en_changed, SCAN_EN_SETTLE);
      failures++;
    end
  end

  // Xorshift, one stream for all chains
  function automatic int unsigned next_state(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    int unsigned state;
    logic out;
    state = SEED;
    for (int n = 1; n <= CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state = next_state(state);
        pattern[c][n] = state[7];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = 0;
      matched[c] = 0;
    end

    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[scan_index[c]] = pattern[c][1];
    end

    // Edge n takes pattern bit n, and scan_out is read between edges. Every flop starts unknown,
    // so a chain's scan_out must stay unknown until its last flop has taken the first bit.
    for (int n = 1; n <= CYCLES; n++) begin
      @(posedge clk);
      @(negedge clk);
      if (n % 1000 == 0) begin
        $display("edge %0d of %0d", n, CYCLES);
      end
      for (int c = 0; c < CHAINS; c++) begin
        out = scan_out[scan_index[c]];
        if (out !== 1'bx && first_known[c] == 0) begin
          first_known[c] = n;
        end
        if (n < length[c]) begin
          if (out !== 1'bx) begin
            if (failures < 20) $display("mismatch chain %0d: known (%b) after edge %0d, before its length", scan_index[c], out, n);
            failures++;
          end
        end else if (n < length[c] + PATTERN) begin
          if (out === (pattern[c][n - length[c] + 1] ^ inversion[c])) begin
            matched[c]++;
          end else begin
            if (failures < 20) $display("mismatch chain %0d: %b after edge %0d, expected %b", scan_index[c], out, n, pattern[c][n - length[c] + 1] ^ inversion[c]);
            failures++;
          end
        end
        if (n < CYCLES) begin
          scan_in[scan_index[c]] = pattern[c][n + 1];
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] == 0) begin
        $display("chain %0d: length %0d, never known, %0d of %0d pattern bits matched",
                 scan_index[c], length[c], matched[c], PATTERN);
      end else begin
        $display("chain %0d: length %0d, first known after edge %0d, %0d of %0d pattern bits matched",
                 scan_index[c], length[c], first_known[c], matched[c], PATTERN);
      end
      if (first_known[c] != length[c] || matched[c] != PATTERN) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end
