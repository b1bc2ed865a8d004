// ============================================================================
// fbc_scan_pkg.sv
// Scan chain patterns and their unload compare
// ============================================================================
package fbc_scan_pkg;

  // Bits shifted beyond the longest listed chain, so that a chain a few flops
  // longer than its list still shows its true length.
  localparam int MARGIN = 16;

  class scan_chain;

    string name;
    int    listed;
    int    measured;
    int    compared;
    int    unknown_start;
    int    ones_start;
    bit    pattern [];
    logic  unloaded [$];

    function new(string name, int listed, int shifts);
      this.name   = name;
      this.listed = listed;
      pattern     = new[shifts];
      foreach (pattern[t]) pattern[t] = 1'($urandom);
    endfunction

    // The unloaded stream matches the pattern at the chain's length.
    function bit fits(int length);
      if (length < 1 || length >= unloaded.size()) return 1'b0;
      for (int t = length; t < unloaded.size(); t++) begin
        if (unloaded[t] !== logic'(pattern[t - length])) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Length at which the stream fits, the listed one tried first; 0 if none
    function void measure();
      measured = 0;
      if (fits(listed)) begin
        measured = listed;
      end else begin
        for (int length = 1; length <= unloaded.size() / 2; length++) begin
          if (fits(length)) begin
            measured = length;
            break;
          end
        end
      end
      compared = (measured > 0) ? unloaded.size() - measured : 0;
      unknown_start = 0;
      ones_start    = 0;
      for (int t = 0; t < measured; t++) begin
        if ($isunknown(unloaded[t])) unknown_start++;
        if (unloaded[t] === 1'b1)    ones_start++;
      end
    endfunction

    function string verdict();
      if (measured == 0) begin
        return $sformatf("%s: listed %0d, unloaded stream fits no length", name, listed);
      end
      return $sformatf("%s: listed %0d, measured %0d, %0d bits compared, start state %0d ones and %0d unknown",
                       name, listed, measured, compared, ones_start, unknown_start);
    endfunction

  endclass

endpackage
