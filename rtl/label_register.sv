// Bethel-DFE one-hot label register
//
// One copy of a slicer's newest label. Each copy is an instance of its own,
// so that synthesis keeps the copies apart and each lane's product selects
// load a register of their own.
module label_register
  import bethel_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic              clear,
  input  logic [LABELS-1:0] next_label,
  output logic [LABELS-1:0] label
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label <= LABELS'(1);
    end else if (load) begin
      label <= next_label;
    end else if (clear) begin
      label <= LABELS'(1);
    end
  end

endmodule
