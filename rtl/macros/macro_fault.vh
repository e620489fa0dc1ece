// ==========================================================================
// macro_fault.vh
// Read fault injection shared by the macro models
// ==========================================================================

// +macro_fault=PATH:BIT:VALUE[:ADDRESS], several joined by commas. Each
// fault whose PATH is part of this instance's name makes BIT of the read
// data VALUE, at ADDRESS only (a stuck cell) or at every address (a stuck
// bit line). With no plusarg both masks stay zero. The including model
// sets FAULT_WIDTH and FAULT_DEPTH and applies both masks to its read data.
reg [FAULT_WIDTH-1:0] stuck_mask  [0:FAULT_DEPTH-1];
reg [FAULT_WIDTH-1:0] stuck_value [0:FAULT_DEPTH-1];

// Brackets, backslashes and spaces are dropped from both names, to keep
// them out of the shell and to match the escaped names of a netlist
function automatic string unbracketed(string name);
  string result;
  result = "";
  for (int i = 0; i < name.len(); i++) begin
    if (name[i] != "[" && name[i] != "]" && name[i] != "\\" && name[i] != " ") result = {result, name.substr(i, i)};
  end
  return result;
endfunction

// A star in PATH stands for any text, because a netlist may rename the
// levels between the parts (u_gen_bank for gen_bank)
function automatic bit names_this(string here, string part);
  string piece;
  int    position;
  int    start;
  int    found;
  here = unbracketed(here);
  part = unbracketed(part);
  position = 0;
  start = 0;
  for (int i = 0; i <= part.len(); i++) begin
    if (i == part.len() || part[i] == "*") begin
      if (i > start) begin
        piece = part.substr(start, i - 1);
        found = -1;
        for (int j = position; j + piece.len() <= here.len() && found < 0; j++) begin
          if (here.substr(j, j + piece.len() - 1) == piece) found = j;
        end
        if (found < 0) return 1'b0;
        position = found + piece.len();
      end
      start = i + 1;
    end
  end
  return 1'b1;
endfunction

// A decimal field, or -1 if it holds anything else
function automatic int number(string field);
  if (field.len() == 0) return -1;
  for (int i = 0; i < field.len(); i++) begin
    if (field[i] < "0" || field[i] > "9") return -1;
  end
  return field.atoi();
endfunction

initial begin : fault_setup
  string spec;
  string here;
  string field [4];
  int    fields;
  int    first;
  int    bit_index;
  int    value;
  int    address;

  for (int a = 0; a < FAULT_DEPTH; a++) begin
    stuck_mask[a]  = '0;
    stuck_value[a] = '0;
  end

  here = $sformatf("%m");
  if ($value$plusargs("macro_fault=%s", spec)) begin
    fields = 0;
    first = 0;
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec[i] == "," || spec[i] == ":") begin
        if (fields > 3) $fatal(1, "macro_fault: too many fields in '%s'", spec);
        field[fields] = spec.substr(first, i - 1);
        fields++;
        first = i + 1;
      end

      // one fault per entry
      if (i == spec.len() || spec[i] == ",") begin
        bit_index = number(field[1]);
        value     = number(field[2]);
        address   = fields == 4 ? number(field[3]) : -1;
        if (fields < 3 || bit_index < 0 || value > 1 || value < 0 || (fields == 4 && address < 0)) begin
          $fatal(1, "macro_fault: cannot use '%s'", spec);
        end
        if (names_this(here, field[0])) begin
          if (bit_index >= FAULT_WIDTH || address >= FAULT_DEPTH) $fatal(1, "%s: no bit %0d or address %0d", here, bit_index, address);
          for (int a = 0; a < FAULT_DEPTH; a++) begin
            if (address < 0 || address == a) begin
              stuck_mask[a][bit_index]  = 1'b1;
              stuck_value[a][bit_index] = value[0];
            end
          end
          if (address < 0) $display("%s: read bit %0d stuck at %0d", here, bit_index, value);
          else $display("%s: read bit %0d stuck at %0d at address %0d", here, bit_index, value, address);
        end
        fields = 0;
      end
    end
  end
end
