module seam_search (
  input  logic        clk,
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic        rst,
  input  logic        slot_b,
  input  logic [8:0]  last_row,
  input  logic        cost_ready,
  input  logic [13:0] cost_value,
  input  logic [5:0]  cost_column,
  input  logic [8:0]  cost_row,
  output logic        pointer_write,
  output logic [63:0] pointer_word,
  output logic        start,
  output logic [5:0]  start_column
);

  // energies of the previous cell row, entry 0 the cell being searched
  logic [63:0][22:0] energy;
  logic [22:0]       west;

  // choice of the predecessor: c, then c - 1, then c + 1 on ties
  logic        west_ok;
  logic        east_ok;
  logic        take_centre;
  logic        take_west;
  logic [22:0] choice_next;
  logic [1:0]  pointer_next;
  logic [22:0] choice;
  logic [1:0]  pointer;

  assign west_ok = cost_column != 6'd0;
  assign east_ok = cost_column != 6'd63;
  assign take_centre = (~west_ok | (energy[0] <= west)) & (~east_ok | (energy[0] <= energy[1]));
  assign take_west = west_ok & (~east_ok | (west <= energy[1]));

  always_comb begin
    if (cost_row == 9'd0) begin
      choice_next = 23'd0;
      pointer_next = 2'd1;
    end else if (take_centre) begin
      choice_next = energy[0];
      pointer_next = 2'd1;
    end else if (take_west) begin
      choice_next = west;
      pointer_next = 2'd0;
    end else begin
      choice_next = energy[1];
      pointer_next = 2'd2;
    end
  end

  // The energies only move when a cell ends, four slots apart, and the cost stream
  // shows the same cell one slot earlier, so the choice is made in the slot before
  // the cost arrives.
  always_ff @(posedge clock_b) begin
    if (rst) begin
      choice <= 23'd0;
      pointer <= 2'd0;
    end else begin
      choice <= choice_next;
      pointer <= pointer_next;
    end
  end

  // new energy and backpointers
  logic [22:0] energy_next;
  logic [61:0] pointer_run;
  logic        searched;
  logic [5:0]  searched_column;
  logic        searched_last;

  // the cost is ready at the end of cycle A, and the new energy at the end of cycle B
  always_ff @(posedge clock_b) begin
    if (rst) begin
      energy_next <= 23'd0;
    end else begin
      energy_next <= choice + {9'd0, cost_value};
    end
  end

  assign pointer_word = {pointer, pointer_run};
  assign pointer_write = slot_b & cost_ready & (cost_column[4:0] == 5'd31);

  always_ff @(posedge clock_b) begin
    if (rst) begin
      pointer_run <= 62'd0;
      searched <= 1'b0;
      searched_column <= 6'd0;
      searched_last <= 1'b0;
    end else begin
      if (cost_ready) begin
        pointer_run <= pointer_word[63:2];
      end
      searched <= cost_ready;
      searched_column <= cost_column;
      searched_last <= cost_row == last_row;
    end
  end

  // the energies rotate in the next cycle A
  always_ff @(posedge clock_a) begin
    if (rst) begin
      energy <= '0;
      west <= 23'd0;
    end else if (searched) begin
      energy <= {energy_next, energy[63:1]};
      west <= energy[0];
    end
  end

  // least energy of the row, lowest column on ties
  logic [22:0] best;

  always_ff @(posedge clock_b) begin
    if (rst) begin
      best <= 23'd0;
      start_column <= 6'd0;
    end else if (searched) begin
      if ((searched_column == 6'd0) | (energy[63] < best)) begin
        best <= energy[63];
        start_column <= searched_column;
      end
    end
  end

  // one-cycle start for the traceback, which runs without slots
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= slot_b & searched & searched_last & (searched_column == 6'd63);
    end
  end

endmodule
