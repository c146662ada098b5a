module census_word (
  input  logic [4:0][4:0][7:0] window,
  input  logic [4:0]           column_ok,
  input  logic [4:0]           row_ok,
  output logic [23:0]          word
);

  logic [7:0] centre;

  assign centre = window[2][2];

  // window[column][row], bit n counts the neighbours in raster order without the centre
  for (genvar dy = 0; dy < 5; dy++) begin : g_row
    for (genvar dx = 0; dx < 5; dx++) begin : g_column
      localparam int N = dy * 5 + dx;
      if (N < 12) begin : g_before
        assign word[N] = (window[dx][dy] < centre) & column_ok[dx] & row_ok[dy];
      end else if (N > 12) begin : g_after
        assign word[N-1] = (window[dx][dy] < centre) & column_ok[dx] & row_ok[dy];
      end
    end
  end

endmodule
