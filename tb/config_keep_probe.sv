`ifdef UPSET_RUNS
`ifndef UPSET_NETLIST
// The upset runs bind a probe into every config_keep of the design, through which a run reads and flips
// the three copies by the instance's name below the design.
package config_keep_pkg;

  virtual class copy_access;
    string name;
    int width;
    pure virtual function logic [15:0] copy_value(input int copy);
    pure virtual function logic [15:0] majority_value();
    pure virtual function void flip(input int copy, input int n);
  endclass

  copy_access instances [string];

endpackage

module config_keep_probe #(
  parameter int WIDTH = 1
) ();

  class access extends config_keep_pkg::copy_access;
    function logic [15:0] copy_value(input int copy);
      case (copy)
        0: return 16'(config_keep.copy_0);
        1: return 16'(config_keep.copy_1);
        default: return 16'(config_keep.copy_2);
      endcase
    endfunction

    function logic [15:0] majority_value();
      return 16'(config_keep.value);
    endfunction

    function void flip(input int copy, input int n);
      case (copy)
        0: config_keep.copy_0[n] = !config_keep.copy_0[n];
        1: config_keep.copy_1[n] = !config_keep.copy_1[n];
        default: config_keep.copy_2[n] = !config_keep.copy_2[n];
      endcase
    endfunction
  endclass

  access probe;

  // the name below dut, without the probe's own scope
  initial begin
    string scope;
    int first;
    int last;
    scope = $sformatf("%m");
    first = 0;
    last = scope.len() - 1;
    for (int i = 0; i + 4 <= scope.len(); i++)
      if (scope.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    for (int i = scope.len() - 1; i >= 0; i--)
      if (scope[i] == 8'h2E) begin
        last = i - 1;
        break;
      end
    probe = new();
    probe.name = scope.substr(first, last);
    probe.width = WIDTH;
    config_keep_pkg::instances[probe.name] = probe;
  end

endmodule
`endif
`endif
