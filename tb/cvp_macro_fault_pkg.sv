`ifndef CVP_MACRO_FAULT_PKG_SV
`define CVP_MACRO_FAULT_PKG_SV

// The macro models include this file, so that every simulation that reads them has the package without
// listing it. A bench holds single bits of macro words stuck to give memory BIST something to find.
package cvp_macro_fault_pkg;

  typedef struct {
    int macro;
    int word;
    int bit_index;
    bit value;
  } stuck_bit_t;

  stuck_bit_t stuck_bits [$];

  // number inside the brackets that follow key, or -1
  function automatic int bracket_number(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        int number;
        number = 0;
        for (int j = i + key.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          number = 10 * number + (path[j] - "0");
        return number;
      end
    return -1;
  endfunction

  function automatic bit contains(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return 1;
    return 0;
  endfunction

  // The macro number of the specification, from a model's instance path in the RTL or in a netlist, which
  // keeps the instance names. -1 where the path is not one of the 28 macros.
  function automatic int macro_number(string path);
    int bank;
    int component;
    int way;
    bank = bracket_number(path, "g_bank[");
    if (bank < 0)
      return -1;
    if (contains(path, "blacklist")) begin
      way = bracket_number(path, "g_way[");
      return (way < 0) ? -1 : 24 + 2 * way + bank;
    end
    component = bracket_number(path, "g_component[");
    if (component < 0)
      return -1;
    if (contains(path, "tag_ram"))
      return 12 + 6 * bank + component;
    if (contains(path, "value_ram"))
      return 6 * bank + component;
    return -1;
  endfunction

  function automatic logic [63:0] read_word(int macro, int word, logic [63:0] data);
    foreach (stuck_bits[i])
      if (stuck_bits[i].macro == macro && stuck_bits[i].word == word)
        data[stuck_bits[i].bit_index] = stuck_bits[i].value;
    return data;
  endfunction

  function automatic void hold_stuck(int macro, int word, int bit_index, bit value);
    stuck_bit_t stuck;
    stuck.macro = macro;
    stuck.word = word;
    stuck.bit_index = bit_index;
    stuck.value = value;
    stuck_bits.push_back(stuck);
  endfunction

  function automatic void release_all();
    stuck_bits.delete();
  endfunction

endpackage

`endif
