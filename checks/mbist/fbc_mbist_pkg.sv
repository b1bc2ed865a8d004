// ============================================================================
// fbc_mbist_pkg.sv
// Access records of the macros under memory BIST
// ============================================================================
package fbc_mbist_pkg;

  // March C- touches every word with five writes and five reads.
  localparam int MARCH_WRITES = 5;
  localparam int MARCH_READS  = 5;

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string right(string text, int width);
    while (text.len() < width) text = {" ", text};
    return text;
  endfunction

  class macro_record;

    string name;
    int    words;
    int    writes [];
    int    reads [];
    int    enable_rises;
    int    enable_falls;
    int    rule_faults;
    int    unknown_edges;
    int    traffic_before;
    int    traffic_after;

    function new(string name, int words);
      this.name  = name;
      this.words = words;
      writes     = new[words];
      reads      = new[words];
    endfunction

    function int visited();
      visited = 0;
      foreach (writes[a]) begin
        if (writes[a] > 0 || reads[a] > 0) visited++;
      end
    endfunction

    // Words that saw exactly the March's accesses
    function int complete();
      complete = 0;
      foreach (writes[a]) begin
        if (writes[a] == MARCH_WRITES && reads[a] == MARCH_READS) complete++;
      end
    endfunction

    function bit passed();
      return complete() == words && enable_rises == 1 && enable_falls == 1 &&
             rule_faults == 0 && unknown_edges == 0;
    endfunction

    function string row();
      int fewest;
      int most;
      fewest = writes[0] + reads[0];
      most   = fewest;
      foreach (writes[a]) begin
        if (writes[a] + reads[a] < fewest) fewest = writes[a] + reads[a];
        if (writes[a] + reads[a] > most)   most   = writes[a] + reads[a];
      end
      return {pad(name, 34),
              $sformatf("%6d %8d %9d", words, visited(), complete()),
              right($sformatf("%0d-%0d", fewest, most), 10),
              right($sformatf("%0d/%0d", enable_rises, enable_falls), 8),
              $sformatf("%7d %7d %6d", rule_faults, traffic_before, traffic_after),
              passed() ? "  pass" : "  FAIL"};
    endfunction

  endclass

  // Every bound monitor adds its record here, and counts once armed.
  macro_record records [$];
  bit          armed = 1'b0;

  // Instance path below the device under test, without the monitor's own name
  function automatic string short_name(string path);
    string prefix;
    string suffix;
    prefix = "fbc_mbist_tb.dut.";
    suffix = ".u_monitor";
    if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix) begin
      path = path.substr(prefix.len(), path.len() - 1);
    end
    if (path.len() > suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
      path = path.substr(0, path.len() - suffix.len() - 1);
    end
    return path;
  endfunction

  function automatic string header();
    return {pad("Macro", 34), " Words  Visited  Complete  Accesses BIST_EN  Faults  Before  After  Result"};
  endfunction

endpackage
