// Test-case files of the top-level testbench, read from tests/cases/NAME/
package pdcch_tb_case_pkg;
  import pdcch_pkg::*;

  // slots.hex fields
  localparam int SLOT_SKIPPED = 16;
  localparam int SLOT_SHORT = 17;
  localparam int SLOT_NO_GAP = 18;

  typedef logic [303:0] hex_line_t;

  class test_case;
    string name;
    string error;
    int num_slots;
    int num_screened;

    logic [63:0]  slot_info[$];
    logic [47:0]  cfg[$];
    logic [63:0]  counts[$];
    logic [303:0] re[NUM_ANTENNAS][$];
    logic [63:0]  cand[$];
    logic [31:0]  status[$];
    logic [63:0]  meta[$];

    // per slot: first cfg line, first RE line of each antenna, index among screened slots
    int cfg_first[$];
    int re_first[NUM_ANTENNAS][$];
    int screened_index[$];

    function new(string case_name);
      name = case_name;
      error = "";
      num_slots = 0;
      num_screened = 0;
    endfunction

    static function automatic int read_hex(string path, ref hex_line_t lines[$]);
      int fd;
      int code;
      hex_line_t value;
      lines.delete();
      fd = $fopen(path, "r");
      if (fd == 0) begin
        return -1;
      end
      while (1) begin
        code = $fscanf(fd, "%h", value);
        if (code != 1) begin
          break;
        end
        lines.push_back(value);
      end
      $fclose(fd);
      return lines.size();
    endfunction

    // Loads every file and checks that their lengths agree; error is empty on success.
    function automatic bit load();
      hex_line_t lines[$];
      string dir;
      int cfg_total;
      int re_total[NUM_ANTENNAS];
      dir = {"tests/cases/", name, "/"};

      if (read_hex({dir, "slots.hex"}, lines) < 1) begin
        error = {"cannot read ", dir, "slots.hex"};
        return 0;
      end
      foreach (lines[i]) slot_info.push_back(lines[i][63:0]);
      num_slots = slot_info.size();

      if (read_hex({dir, "cfg.hex"}, lines) < 0) begin
        error = {"cannot read ", dir, "cfg.hex"};
        return 0;
      end
      foreach (lines[i]) cfg.push_back(lines[i][47:0]);

      if (read_hex({dir, "counts.hex"}, lines) != num_slots) begin
        error = {dir, "counts.hex does not have one line per slot"};
        return 0;
      end
      foreach (lines[i]) counts.push_back(lines[i][63:0]);

      for (int n = 0; n < NUM_ANTENNAS; n++) begin
        if (read_hex({dir, $sformatf("re%0d.hex", n)}, lines) < 0) begin
          error = {"cannot read ", dir, $sformatf("re%0d.hex", n)};
          return 0;
        end
        foreach (lines[i]) re[n].push_back(lines[i]);
      end

      if (read_hex({dir, "cand.hex"}, lines) < 0) begin
        error = {"cannot read ", dir, "cand.hex"};
        return 0;
      end
      foreach (lines[i]) cand.push_back(lines[i][63:0]);
      if (read_hex({dir, "status.hex"}, lines) < 0) begin
        error = {"cannot read ", dir, "status.hex"};
        return 0;
      end
      foreach (lines[i]) status.push_back(lines[i][31:0]);
      if (read_hex({dir, "meta.hex"}, lines) < 0) begin
        error = {"cannot read ", dir, "meta.hex"};
        return 0;
      end
      foreach (lines[i]) meta.push_back(lines[i][63:0]);

      // per-slot offsets
      cfg_total = 0;
      foreach (re_total[n]) re_total[n] = 0;
      for (int s = 0; s < num_slots; s++) begin
        cfg_first.push_back(cfg_total);
        cfg_total += int'(slot_info[s][15:0]);
        for (int n = 0; n < NUM_ANTENNAS; n++) begin
          re_first[n].push_back(re_total[n]);
          re_total[n] += int'(counts[s][16*n +: 16]);
        end
        if (slot_info[s][SLOT_SKIPPED]) begin
          screened_index.push_back(-1);
        end else begin
          screened_index.push_back(num_screened);
          num_screened++;
        end
      end

      // lengths must agree
      if (cfg_total != cfg.size()) begin
        error = $sformatf("%scfg.hex has %0d lines, slots.hex asks for %0d", dir, cfg.size(), cfg_total);
        return 0;
      end
      for (int n = 0; n < NUM_ANTENNAS; n++) begin
        if (re_total[n] != re[n].size()) begin
          error = $sformatf("%sre%0d.hex has %0d lines, counts.hex asks for %0d", dir, n, re[n].size(), re_total[n]);
          return 0;
        end
      end
      if (cand.size() != LIST_DEPTH * num_screened) begin
        error = $sformatf("%scand.hex has %0d lines, expected %0d", dir, cand.size(), LIST_DEPTH * num_screened);
        return 0;
      end
      if (status.size() != num_screened || meta.size() != num_screened) begin
        error = $sformatf("%sstatus.hex or meta.hex does not have one line per screened slot", dir);
        return 0;
      end
      return 1;
    endfunction

    function automatic int writes(int slot);
      return int'(slot_info[slot][15:0]);
    endfunction

    function automatic int transfers(int slot, int antenna);
      return int'(counts[slot][16*antenna +: 16]);
    endfunction

    function automatic bit skipped(int slot);
      return slot_info[slot][SLOT_SKIPPED];
    endfunction

    function automatic bit short_slot(int slot);
      return slot_info[slot][SLOT_SHORT];
    endfunction

    function automatic bit no_gap(int slot);
      return slot_info[slot][SLOT_NO_GAP];
    endfunction
  endclass

endpackage
