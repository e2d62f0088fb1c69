// Stuck-at fault selection shared by every SRAM simulation model.
package skr_fault_pkg;

  bit          fault_enable = 1'b0;
  string       fault_macro_tag = "";  // substring of the normalized instance path
  logic [7:0]  fault_address = 8'd0;
  logic [4:0]  fault_bit = 5'd0;
  bit          fault_value = 1'b0;

  // ARM AND CLEAR
  function automatic void inject_stuck_at(string tag, logic [7:0] address, logic [4:0] bit_index, bit value);
    fault_macro_tag = tag;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    fault_enable = 1'b1;
  endfunction

  function automatic void clear_fault();
    fault_enable = 1'b0;
  endfunction

  // PATH HELPERS
  // Generate indices are written as _N so that "linebuf_3." matches both
  // u_linebuf_3 and g_linebuf[3].
  function automatic string normalize_path(string path);
    string result;
    byte   character;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      character = path[i];
      if (character == "[") begin
        result = {result, "_"};
      end else if (character != "]") begin
        result = {result, string'(character)};
      end
    end
    return result;
  endfunction

  function automatic bit path_contains(string path, string tag);
    int length;
    length = tag.len();
    if (length == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
