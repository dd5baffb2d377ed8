// Scan shift checks

`timescale 1ns/1ps

package scan_check_pkg;

  // Step a PRBS31 generator
  function automatic logic [30:0] prbs_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Smallest delay at which the output repeats the input to the end, or -1
  function automatic int delay_of(logic stream_in[$], logic stream_out[$], bit inverted);
    for (int delay = 0; delay + 64 <= stream_out.size(); delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < stream_out.size() && match; cycle++) begin
        match = stream_out[cycle] === (stream_in[cycle - delay] ^ inverted);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic string expected(int length, bit inverted);
    if (length < 0) begin
      return "the netlist trace found no whole chain";
    end
    return $sformatf("the netlist gives length %0d %s", length, inverted ? "inverted" : "direct");
  endfunction

  // Judge one chain and print its line
  function automatic bit judge(int chain, int length, bit inverted, logic streams_in[$][$], logic stream_out[$]);
    int seen;
    seen = delay_of(streams_in[chain], stream_out, inverted);
    if (length >= 0 && seen == length) begin
      $display("scan: chain %0d passes, length %0d, %s", chain, length, inverted ? "inverted" : "direct");
      return 1'b1;
    end
    for (int other = 0; other < streams_in.size(); other++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        seen = delay_of(streams_in[other], stream_out, polarity[0]);
        if (seen >= 0) begin
          $error("scan: chain %0d fails, scan_in[%0d] leaves after %0d cycles %s, %s",
                 chain, other, seen, polarity ? "inverted" : "direct", expected(length, inverted));
          return 1'b0;
        end
      end
    end
    $error("scan: chain %0d fails, no scan input reaches scan_out[%0d], %s", chain, chain, expected(length, inverted));
    return 1'b0;
  endfunction

endpackage
