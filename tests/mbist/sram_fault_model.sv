// ===========================================================================
// sram_fault_model.sv -- 1024 x 64 SRAM port model with injected faults
// ===========================================================================

`timescale 1ns/1ps

// The fault of a macro is given by the plusarg +faultN=CLASS:A:B[:C:D], where
// N is the macro number of the memory self-test. The array starts at all
// zeros so that every transition of a faulty cell is known in advance.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  typedef enum int {
    FAULT_NONE,
    STUCK_0,
    STUCK_1,
    NO_RISE,
    NO_FALL,
    COUPLING,
    ALIAS_SHARED,
    ALIAS_DOUBLE,
    MASK_IGNORED
  } fault_t;

  // ---------------------------------------------------------------------------
  // Fault selection
  // ---------------------------------------------------------------------------

  int     macro = -1;
  fault_t fault = FAULT_NONE;
  int     fault_address;
  int     fault_bit;
  int     victim_address;
  int     victim_bit;
  bit     aggressor_rise;
  int     victim_effect;
  string  fault_text;

  // Macro number from the instance path
  function automatic int macro_from_path(input string path);
    string store;
    int    base;
    int    bank;

    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        bank = path.getc(i + 7) - "0";
        store = path.substr(0, i - 1);
        if (store.len() >= 13 && store.substr(store.len() - 13, store.len() - 1) == "u_line_store.") base = 0;
        else if (store.len() >= 12 && store.substr(store.len() - 12, store.len() - 1) == "u_dem_store.") base = 4;
        else return -1;
        return base + bank;
      end
    end
    return -1;
  endfunction

  function automatic bit in_range(input int low, input int high, input int value);
    return value >= low && value <= high;
  endfunction

  function automatic bit aliased();
    return fault == ALIAS_SHARED || fault == ALIAS_DOUBLE;
  endfunction

  initial begin
    string path;
    string spec;
    string name;
    int    fields;

    path  = $sformatf("%m");
    macro = macro_from_path(path);
    if (macro < 0 || macro > 5) $fatal(1, "fault model: no macro number in %s", path);

    if ($value$plusargs($sformatf("fault%0d=%%s", macro), spec)) begin
      fault_text = spec;
      fields = 1;
      for (int i = 0; i < spec.len(); i++) begin
        if (spec.getc(i) == ":") begin
          spec.putc(i, " ");
          fields++;
        end
      end
      void'($sscanf(spec, "%s %d %d %d %d", name, fault_address, fault_bit, victim_address, victim_bit));

      // Coupling classes are cf_EDGE_EFFECT: the edge of the aggressor cell
      // (rise, fall) and what it does to the victim (inv, 0, 1).
      aggressor_rise = 1'b1;
      victim_effect  = -1;
      case (name)
        "sa0":         fault = STUCK_0;
        "sa1":         fault = STUCK_1;
        "tf_rise":     fault = NO_RISE;
        "tf_fall":     fault = NO_FALL;
        "af_shared":   fault = ALIAS_SHARED;
        "af_double":   fault = ALIAS_DOUBLE;
        "bm":          fault = MASK_IGNORED;
        "cf_rise_inv": begin fault = COUPLING; aggressor_rise = 1'b1; victim_effect = 2; end
        "cf_rise_0":   begin fault = COUPLING; aggressor_rise = 1'b1; victim_effect = 0; end
        "cf_rise_1":   begin fault = COUPLING; aggressor_rise = 1'b1; victim_effect = 1; end
        "cf_fall_inv": begin fault = COUPLING; aggressor_rise = 1'b0; victim_effect = 2; end
        "cf_fall_0":   begin fault = COUPLING; aggressor_rise = 1'b0; victim_effect = 0; end
        "cf_fall_1":   begin fault = COUPLING; aggressor_rise = 1'b0; victim_effect = 1; end
        default:       $fatal(1, "fault model: macro %0d: unknown fault %s", macro, fault_text);
      endcase

      if (fields != ((fault == COUPLING) ? 5 : 3))
        $fatal(1, "fault model: macro %0d: cannot read %s", macro, fault_text);
      if (!in_range(0, 1023, fault_address) || !in_range(0, aliased() ? 1023 : 63, fault_bit))
        $fatal(1, "fault model: macro %0d: %s is out of range", macro, fault_text);
      if (fault == COUPLING && (!in_range(0, 1023, victim_address) || !in_range(0, 63, victim_bit)))
        $fatal(1, "fault model: macro %0d: %s is out of range", macro, fault_text);

      $display("fault model: macro %0d (%s): %s", macro, path, fault_text);
    end
  end

  // ---------------------------------------------------------------------------
  // Array and faults
  // ---------------------------------------------------------------------------

  logic [63:0] memory [1024];
  logic [63:0] read_register;

  initial begin
    for (int w = 0; w < 1024; w++) memory[w] = '0;
    read_register = '0;
  end

  // Decoder faults. For both alias classes the second field is the other
  // word. A read that selects two words gives the AND of both, as two cells
  // that discharge one precharged bit line do.
  function automatic bit decoder_hit(input int address, output int first, output int second);
    first  = address;
    second = -1;
    if (fault == ALIAS_SHARED && address == fault_address) first = fault_bit;
    if (fault == ALIAS_DOUBLE && address == fault_address) second = fault_bit;
    return second >= 0;
  endfunction

  function automatic logic [63:0] cell_read(input int address);
    int          first;
    int          second;
    logic [63:0] data;

    if (decoder_hit(address, first, second)) data = memory[first] & memory[second];
    else data = memory[first];
    if (fault == STUCK_0 && address == fault_address) data[fault_bit] = 1'b0;
    if (fault == STUCK_1 && address == fault_address) data[fault_bit] = 1'b1;
    return data;
  endfunction

  task automatic word_write(input int word, input logic [63:0] data, input logic [63:0] mask);
    logic [63:0] old_word;
    logic [63:0] new_word;
    bit          rose;
    bit          fell;

    old_word = memory[word];
    new_word = (old_word & ~mask) | (data & mask);

    rose = 1'b0;
    fell = 1'b0;
    if (fault != FAULT_NONE && !aliased() && word == fault_address) begin
      rose = !old_word[fault_bit] && new_word[fault_bit];
      fell = old_word[fault_bit] && !new_word[fault_bit];
      if (fault == NO_RISE && rose) new_word[fault_bit] = 1'b0;
      if (fault == NO_FALL && fell) new_word[fault_bit] = 1'b1;
      if (fault == STUCK_0) new_word[fault_bit] = 1'b0;
      if (fault == STUCK_1) new_word[fault_bit] = 1'b1;
    end
    memory[word] = new_word;

    // The victim changes after the aggressor's word is written, so a victim
    // in the same word overrides the data just written to it.
    if (fault == COUPLING && word == fault_address && (aggressor_rise ? rose : fell)) begin
      case (victim_effect)
        0:       memory[victim_address][victim_bit] = 1'b0;
        1:       memory[victim_address][victim_bit] = 1'b1;
        default: memory[victim_address][victim_bit] = ~memory[victim_address][victim_bit];
      endcase
    end
  endtask

  task automatic cell_write(input int address, input logic [63:0] data, input logic [63:0] mask);
    int first;
    int second;

    if (fault == MASK_IGNORED && address == fault_address) mask[fault_bit] = 1'b1;
    if (decoder_hit(address, first, second)) begin
      word_write(first, data, mask);
      word_write(second, data, mask);
    end else begin
      word_write(first, data, mask);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [9:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // One access per edge. A write with the read enabled as well passes the
  // written word through to the output, and a cycle without a read holds it.
  always @(posedge clock) begin
    if (enable && write) begin
      cell_write(int'(address), data, mask);
      if (read) read_register <= cell_read(int'(address));
    end else if (enable && read) begin
      read_register <= cell_read(int'(address));
    end
  end

  assign A_DOUT = read_register;

endmodule
