// ============================================================================
// sram_fault.svh - planted-fault selection shared by the SRAM models
// ============================================================================

`ifndef SRAM_FAULT_SVH
`define SRAM_FAULT_SVH

package sram_fault_pkg;

  // ---------------------------------------------------------------- kinds
  typedef enum int {
    FAULT_NONE,
    FAULT_SA0,
    FAULT_SA1,
    FAULT_NO_RISE,
    FAULT_NO_FALL,
    FAULT_DECODER,
    FAULT_COUPLE0,
    FAULT_COUPLE1
  } kind_t;

  localparam int MACROS = 12;

  // ---------------------------------------------------------------- selection
  // Macro numbers are the BIST fail bits: 2s cost and 2s + 1 policy of
  // slice s, 8 + b tracker bank b. For the decoder and coupling kinds,
  // other is the aggressor address and address the victim.
  bit    enable   = 1'b0;
  int    macro    = -1;
  kind_t kind     = FAULT_NONE;
  int    address  = 0;
  int    position = 0;
  int    other    = 0;

  bit    loaded   = 1'b0;
  int    seen [MACROS] = '{default: 0};

  function automatic void plant(int new_macro, kind_t new_kind, int new_address, int new_position, int new_other);
    macro    = new_macro;
    kind     = new_kind;
    address  = new_address;
    position = new_position;
    other    = new_other;
    enable   = 1'b1;
  endfunction

  function automatic void clear();
    enable = 1'b0;
    macro  = -1;
    kind   = FAULT_NONE;
  endfunction

  function automatic string kind_name(kind_t value);
    case (value)
      FAULT_SA0:     return "sa0";
      FAULT_SA1:     return "sa1";
      FAULT_NO_RISE: return "tf_up";
      FAULT_NO_FALL: return "tf_down";
      FAULT_DECODER: return "af";
      FAULT_COUPLE0: return "cf0";
      FAULT_COUPLE1: return "cf1";
      default:       return "none";
    endcase
  endfunction

  function automatic string macro_name(int value);
    if (value >= 8 && value < MACROS)
      return $sformatf("bank%0d", value - 8);
    if (value >= 0 && value < 8 && value % 2 == 1)
      return $sformatf("slice%0d.policy", value / 2);
    if (value >= 0 && value < 8)
      return $sformatf("slice%0d.cost", value / 2);
    return "none";
  endfunction

  function automatic string describe();
    if (!enable)
      return "no fault";
    if (kind == FAULT_DECODER)
      return $sformatf("%s af: write to 0x%02h also writes 0x%02h", macro_name(macro), other, address);
    if (kind == FAULT_COUPLE0 || kind == FAULT_COUPLE1)
      return $sformatf("%s %s: rise at 0x%02h bit %0d forces 0x%02h bit %0d to %0d", macro_name(macro),
                       kind_name(kind), other, position, address, position, kind == FAULT_COUPLE1);
    return $sformatf("%s %s at 0x%02h bit %0d", macro_name(macro), kind_name(kind), address, position);
  endfunction

  // ---------------------------------------------------------------- identity
  // First digit within a few characters after key, else -1. Netlists keep
  // the RTL names with their brackets or with escaped dots.
  function automatic int number_after(string text, string key);
    for (int start = 0; start + key.len() <= text.len(); start++) begin
      if (text.substr(start, start + key.len() - 1) == key) begin
        for (int index = start + key.len(); index < text.len() && index < start + key.len() + 8; index++) begin
          if (text[index] >= "0" && text[index] <= "9")
            return text[index] - "0";
        end
      end
    end
    return -1;
  endfunction

  // Only the tracker banks are 256 x 64 macros under g_bank, and only the
  // policy tables are 256 x 32 ones.
  function automatic int identify(string path, bit policy);
    int slice;
    int bank;
    slice = number_after(path, "u_slice");
    bank  = number_after(path, "g_bank");
    if (policy)
      return (slice >= 0 && slice < 4) ? 2 * slice + 1 : -1;
    if (bank >= 0 && bank < 4)
      return 8 + bank;
    if (slice >= 0 && slice < 4)
      return 2 * slice;
    return -1;
  endfunction

  function automatic void register(int identity);
    if (identity >= 0 && identity < MACROS)
      seen[identity]++;
  endfunction

  // ---------------------------------------------------------------- plusarg
  function automatic int parse_number(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      return text.substr(2, text.len() - 1).atohex();
    return text.atoi();
  endfunction

  function automatic int parse_macro(string text);
    if (text.len() > 0 && text[0] >= "0" && text[0] <= "9")
      return text.atoi();
    for (int index = 0; index < MACROS; index++)
      if (macro_name(index) == text)
        return index;
    return -1;
  endfunction

  function automatic kind_t parse_kind(string text);
    for (kind_t value = FAULT_SA0; value <= FAULT_COUPLE1; value = kind_t'(int'(value) + 1))
      if (kind_name(value) == text)
        return value;
    return FAULT_NONE;
  endfunction

  // +sram_fault=MACRO,ADDR,BIT,KIND[,OTHER], read once by the first model
  function automatic void load_plusarg();
    string text;
    string fields [$];
    string field;
    int    found_macro;
    kind_t found_kind;
    if (loaded)
      return;
    loaded = 1'b1;
    if (!$value$plusargs("sram_fault=%s", text))
      return;
    field = "";
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        fields.push_back(field);
        field = "";
      end else begin
        field = {field, string'(text[index])};
      end
    end
    found_macro = (fields.size() >= 4) ? parse_macro(fields[0]) : -1;
    found_kind  = (fields.size() >= 4) ? parse_kind(fields[3]) : FAULT_NONE;
    if (fields.size() > 5 || found_macro < 0 || found_macro >= MACROS || found_kind == FAULT_NONE)
      $fatal(1, "sram_fault: cannot read +sram_fault=%s, expected MACRO,ADDR,BIT,KIND[,OTHER]", text);
    plant(found_macro, found_kind, parse_number(fields[1]), parse_number(fields[2]),
          (fields.size() == 5) ? parse_number(fields[4]) : 0);
    $display("sram_fault: %s", describe());
  endfunction

  // ---------------------------------------------------------------- behaviour
  function automatic bit active(int identity);
    return enable && identity == macro;
  endfunction

  // Word that a write of data over old leaves at addr
  function automatic logic [63:0] stored(int identity, int addr, logic [63:0] old, logic [63:0] data);
    logic [63:0] word;
    word = data;
    if (!active(identity) || addr != address)
      return word;
    case (kind)
      FAULT_SA0:     word[position] = 1'b0;
      FAULT_SA1:     word[position] = 1'b1;
      FAULT_NO_RISE: word[position] = old[position] & data[position];
      FAULT_NO_FALL: word[position] = old[position] | data[position];
      default: begin
      end
    endcase
    return word;
  endfunction

  // A write to the aggressor also changes the victim word.
  function automatic bit disturbs(int identity, int addr, logic [63:0] old, logic [63:0] data);
    if (!active(identity) || addr != other || addr == address)
      return 1'b0;
    case (kind)
      FAULT_DECODER: return 1'b1;
      FAULT_COUPLE0,
      FAULT_COUPLE1: return old[position] === 1'b0 && data[position] === 1'b1;
      default:       return 1'b0;
    endcase
  endfunction

  function automatic logic [63:0] disturbed(logic [63:0] victim, logic [63:0] data);
    logic [63:0] word;
    word = victim;
    case (kind)
      FAULT_DECODER: word = data;
      FAULT_COUPLE0: word[position] = 1'b0;
      FAULT_COUPLE1: word[position] = 1'b1;
      default: begin
      end
    endcase
    return word;
  endfunction

  function automatic logic [63:0] read(int identity, int addr, logic [63:0] word);
    logic [63:0] value;
    value = word;
    if (active(identity) && addr == address) begin
      if (kind == FAULT_SA0)
        value[position] = 1'b0;
      else if (kind == FAULT_SA1)
        value[position] = 1'b1;
    end
    return value;
  endfunction

endpackage

`endif
