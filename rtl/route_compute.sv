// Dimension-order route

module route_compute (
  input  logic [8:0] node,
  input  logic [8:0] dest,
  output logic       self,
  output logic [2:0] link
);

  logic [2:0] distance [3];
  logic [2:0] differs;
  logic [2:0] minus;
  logic [1:0] dimension;

  // Take the distance round each ring of 8
  for (genvar d = 0; d < 3; d++) begin : g_ring
    assign distance[d] = dest[3*d +: 3] - node[3*d +: 3];
    assign differs[d] = |distance[d];
    assign minus[d] = distance[d][2] & |distance[d][1:0];
  end

  // Pick the first dimension that differs
  always_comb begin
    if (differs[0]) begin
      dimension = 2'd0;
    end else if (differs[1]) begin
      dimension = 2'd1;
    end else begin
      dimension = 2'd2;
    end
  end

  assign self = ~|differs;
  assign link = {dimension, minus[dimension]};

endmodule
