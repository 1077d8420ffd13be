`ifndef CVP_MACRO_ACCESS_PKG_SV
`define CVP_MACRO_ACCESS_PKG_SV

// The macro models include this file and report their pins at every clock edge, where the access rules of the
// specification are checked. The bench sets, just before each core edge, what the macros may do at it. With
// access left free, which is the default, nothing is judged.
package cvp_macro_access_pkg;

  localparam int ACCESS_FREE = 0;
  localparam int ACCESS_CLOSED = 1;
  localparam int ACCESS_CLEAR = 2;
  localparam int ACCESS_BIST = 3;
  localparam int ACCESS_RUN = 4;

  int access = ACCESS_FREE;
  bit read_expected [2];
  bit write_expected [28];
  bit reported [28];
  int unknown_reports;

  function automatic void check(int macro, logic read_enable, logic write_enable, logic [63:0] write_data,
                                logic [63:0] write_mask);
    int bank;
    if (macro < 0 || macro >= 28) begin
      unknown_reports++;
      return;
    end
    reported[macro] = 1;
    bank = (macro >= 24) ? macro % 2 : macro % 12 / 6;

    case (access)
      ACCESS_CLOSED: begin
        macro_quiet_in_reset: assert (read_enable === 1'b0 && write_enable === 1'b0)
          else $error("macro %0d was accessed at an edge after one in core reset", macro);
      end
      ACCESS_CLEAR: begin
        macro_clear_write_only: assert (read_enable === 1'b0
                                        && (write_enable === 1'b0 || (write_enable === 1'b1 && write_mask === '1
                                                                      && write_data === '0)))
          else $error("macro %0d was read, or written with other than zeros, during the table clear", macro);
      end
      ACCESS_BIST: begin
        macro_bist_one_operation: assert (!$isunknown({read_enable, write_enable}) && !(read_enable && write_enable)
                                          && (!write_enable || (write_mask === '1
                                                                && (write_data === '0 || write_data === '1))))
          else $error("macro %0d was read and written at one edge, or written with a part word, in memory BIST",
                      macro);
      end
      ACCESS_RUN: begin
        macro_read_by_lookup: assert (read_enable === read_expected[bank])
          else $error("macro %0d read enable %b, while the model has %0s lookup of bank %0d reading", macro,
                      read_enable, read_expected[bank] ? "a" : "no", bank);
        macro_written_by_scheduler: assert (write_enable === write_expected[macro])
          else $error("macro %0d write enable %b, while the model has %0s write due", macro, write_enable,
                      write_expected[macro] ? "a" : "no");
      end
      default: ;
    endcase
  endfunction

endpackage

`endif
