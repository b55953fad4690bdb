// Testbench package shared by the macro and sensor models, the reference model and the bench.
package bpu_tb_pkg;

  // SENSOR STIMULUS
  byte unsigned droop_level = 0;  // read by the sensor model at each clk edge

  // WRITE LOG
  typedef struct {
    string       macro;
    int unsigned addr;
    logic [63:0] data;
    logic [63:0] mask;
  } macro_write_t;

  macro_write_t dut_writes[$];
  macro_write_t model_writes[$];

  bit          write_check_enable = 1'b1;  // when 0, check_writes() drops both logs unchecked
  int unsigned dut_write_count    = 0;
  int unsigned model_write_count  = 0;
  int unsigned writes_checked     = 0;     // DUT writes matched by an expected write
  int unsigned write_errors       = 0;     // missing, unexpected or differing writes

  function automatic string macro_name(int index);
    case (index)
      0:       return "tage1_lo";
      1:       return "tage1_hi";
      2:       return "tage2_lo";
      3:       return "tage2_hi";
      4:       return "tage3_lo";
      5:       return "tage3_hi";
      6:       return "tage4_lo";
      7:       return "tage4_hi";
      8:       return "base";
      9:       return "btb0_lo";
      10:      return "btb0_hi";
      11:      return "btb1_lo";
      12:      return "btb1_hi";
      13:      return "btb2_lo";
      14:      return "btb2_hi";
      15:      return "btb3_lo";
      16:      return "btb3_hi";
      default: return "";
    endcase
  endfunction

  function automatic bit contains(string text, string pattern);
    int text_length;
    int pattern_length;
    text_length = text.len();
    pattern_length = pattern.len();
    for (int start = 0; start + pattern_length <= text_length; start++) begin
      if (text.substr(start, start + pattern_length - 1) == pattern)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The instance name u_sram_NAME is tried first, so that "base" cannot match some other part of the path.
  // Names already seen come from a table, because every lookup reports 13 reads.
  string macro_seen[string];

  function automatic string macro_of(string where);
    string name;
    if (macro_seen.exists(where))
      return macro_seen[where];
    name = {"unknown(", where, ")"};
    for (int index = 16; index >= 0; index--) begin
      if (contains(where, macro_name(index)))
        name = macro_name(index);
    end
    for (int index = 16; index >= 0; index--) begin
      if (contains(where, {"u_sram_", macro_name(index)}))
        name = macro_name(index);
    end
    macro_seen[where] = name;
    return name;
  endfunction

  // LOGGING
  function automatic void sram_write(string where, int unsigned addr, logic [63:0] data, logic [63:0] mask);
    macro_write_t entry;
    entry.macro = macro_of(where);
    entry.addr = addr;
    entry.data = data;
    entry.mask = mask;
    dut_writes.push_back(entry);
    dut_write_count++;
  endfunction

  function automatic void model_write(string macro, int unsigned addr, logic [63:0] data, logic [63:0] mask);
    macro_write_t entry;
    entry.macro = macro;
    entry.addr = addr;
    entry.data = data;
    entry.mask = mask;
    model_writes.push_back(entry);
    model_write_count++;
  endfunction

  // Bits outside the mask are not written, so they are not compared.
  function automatic bit same_write(macro_write_t a, macro_write_t b);
    return a.macro == b.macro && a.addr == b.addr && a.mask === b.mask && (a.data & a.mask) === (b.data & b.mask);
  endfunction

  function automatic string describe(macro_write_t entry);
    return $sformatf("%s[%0d] data %016h mask %016h", entry.macro, entry.addr, entry.data & entry.mask, entry.mask);
  endfunction

  // CHECKING
  // Called once a cycle away from the clk rising edge. Both logs hold the writes of the last edge, which
  // must form the same set in any order. Returns the number of differences found.
  function automatic int unsigned check_writes();
    int unsigned errors;
    bit          found;
    errors = 0;
    if (write_check_enable) begin
      foreach (dut_writes[d]) begin
        found = 1'b0;
        for (int m = 0; m < model_writes.size(); m++) begin
          if (same_write(dut_writes[d], model_writes[m])) begin
            model_writes.delete(m);
            found = 1'b1;
            break;
          end
        end
        if (found) begin
          writes_checked++;
        end else begin
          errors++;
          $error("macro write not expected by the model: %s", describe(dut_writes[d]));
        end
      end
      foreach (model_writes[m]) begin
        errors++;
        $error("macro write expected by the model is missing: %s", describe(model_writes[m]));
      end
    end
    write_errors += errors;
    dut_writes.delete();
    model_writes.delete();
    return errors;
  endfunction

  function automatic void clear_writes();
    dut_writes.delete();
    model_writes.delete();
  endfunction

  // READ LOG
  // A read with an unknown enable or address is logged at this address, which no macro has.
  localparam int unsigned UNKNOWN_ADDRESS = 32'hffff_ffff;

  typedef struct {
    string       macro;
    int unsigned addr;
  } macro_read_t;

  macro_read_t dut_reads[$];
  macro_read_t model_reads[$];

  bit          read_check_enable = 1'b1;  // when 0, check_reads() drops both logs unchecked
  int unsigned dut_read_count    = 0;
  int unsigned model_read_count  = 0;
  int unsigned reads_checked     = 0;     // DUT reads matched by an expected read
  int unsigned read_errors       = 0;     // missing or unexpected reads

  function automatic void sram_read(string where, int unsigned addr);
    macro_read_t entry;
    entry.macro = macro_of(where);
    entry.addr = addr;
    dut_reads.push_back(entry);
    dut_read_count++;
  endfunction

  function automatic void model_read(string macro, int unsigned addr);
    macro_read_t entry;
    entry.macro = macro;
    entry.addr = addr;
    model_reads.push_back(entry);
    model_read_count++;
  endfunction

  function automatic string describe_read(macro_read_t entry);
    if (entry.addr == UNKNOWN_ADDRESS)
      return $sformatf("%s[unknown]", entry.macro);
    return $sformatf("%s[%0d]", entry.macro, entry.addr);
  endfunction

  // Called like check_writes(). Both logs hold the reads of the last edge, which must form the same set.
  function automatic int unsigned check_reads();
    int unsigned errors;
    bit          found;
    errors = 0;
    if (read_check_enable) begin
      foreach (dut_reads[d]) begin
        found = 1'b0;
        for (int m = 0; m < model_reads.size(); m++) begin
          if (dut_reads[d].macro == model_reads[m].macro && dut_reads[d].addr == model_reads[m].addr) begin
            model_reads.delete(m);
            found = 1'b1;
            break;
          end
        end
        if (found) begin
          reads_checked++;
        end else begin
          errors++;
          $error("macro read not expected by the model: %s", describe_read(dut_reads[d]));
        end
      end
      foreach (model_reads[m]) begin
        errors++;
        $error("macro read expected by the model is missing: %s", describe_read(model_reads[m]));
      end
    end
    read_errors += errors;
    dut_reads.delete();
    model_reads.delete();
    return errors;
  endfunction

  function automatic void clear_reads();
    dut_reads.delete();
    model_reads.delete();
  endfunction

endpackage
