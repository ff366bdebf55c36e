module dsc_ycocg (
  input  logic [23:0] rgb,
  output logic [25:0] ycocg
);

  logic signed [9:0] red;
  logic signed [9:0] green;
  logic signed [9:0] blue;
  logic signed [9:0] co;
  logic signed [9:0] t;
  logic signed [9:0] cg;
  logic signed [9:0] y;

  assign red = {2'b00, rgb[23:16]};
  assign green = {2'b00, rgb[15:8]};
  assign blue = {2'b00, rgb[7:0]};

  assign co = red - blue;
  assign t = blue + (co >>> 1);
  assign cg = green - t;
  assign y = t + (cg >>> 1);

  assign ycocg = {y[7:0], co[8:0], cg[8:0]};

endmodule
