module seam_trace (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_a,
  input  logic        start,
  input  logic [5:0]  start_column,
  input  logic [8:0]  start_row,
  input  logic [3:0]  start_band,
  input  logic        start_bank,
  output logic        pointer_read,
  output logic [2:0]  pointer_macro,
  output logic [7:0]  pointer_address,
  input  logic [63:0] pointer_data,
  output logic        store_write,
  output logic [9:0]  store_word,
  output logic [63:0] store_data,
  output logic        done,
  output logic [3:0]  done_band,
  output logic [8:0]  done_row
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    LOAD = 3'd1,
    READ = 3'd2,
    CAPTURE = 3'd3,
    STEP = 3'd4,
    FINISH = 3'd5
  } trace_state_t;

  trace_state_t state;
  logic [8:0]   row;
  logic [5:0]   column;
  logic         bank;
  logic [9:0]   word_index;
  logic [63:0]  entries;
  logic [63:0]  pointers;
  logic         pending;

  // word b * 60 + r / 8 holds cell rows r & ~7 to r | 7 of band b
  logic [9:0] band_base;
  logic [9:0] start_word;

  assign band_base = {start_band, 6'd0} - {4'd0, start_band, 2'd0};
  assign start_word = band_base + {4'd0, start_row[8:3]};

  // next seam entry, the search result in LOAD and a backpointer step after that
  // Only the first word can be partly filled, so the entries are cleared at the start
  // and every later word has all eight entries written again.
  logic [1:0]  step_pointer;
  logic [5:0]  step_column;
  logic [8:0]  put_row;
  logic [5:0]  put_column;
  logic [63:0] put_entries;
  logic        put;

  assign step_pointer = pointers[{column[4:0], 1'b0} +: 2];
  assign step_column = column + {4'd0, step_pointer} - 6'd1;
  assign put = (state == LOAD) | (state == STEP);
  assign put_row = (state == LOAD) ? row : row - 9'd1;
  assign put_column = (state == LOAD) ? column : step_column;

  // Every byte is written at a fixed position, because the netlist form of a variable
  // part-select write has a negative base, which Verilator reads as 0.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      put_entries[8*i +: 8] = (put_row[2:0] == 3'(i)) ? {2'd0, put_column} : entries[8*i +: 8];
    end
  end

  // backpointer read address
  assign pointer_read = state == READ;
  assign pointer_macro = {bank, row[8:7]};
  assign pointer_address = {row[6:0], column[5]};

  // the seam store takes a finished word in a cycle without a lookup read
  assign store_write = pending & ~slot_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      row <= 9'd0;
      column <= 6'd0;
      bank <= 1'b0;
      word_index <= 10'd0;
      entries <= 64'd0;
      pointers <= 64'd0;
      pending <= 1'b0;
      store_word <= 10'd0;
      store_data <= 64'd0;
      done <= 1'b0;
      done_band <= 4'd0;
      done_row <= 9'd0;
    end else begin
      done <= 1'b0;
      if (store_write) begin
        pending <= 1'b0;
      end

      if (put) begin
        row <= put_row;
        column <= put_column;
        entries <= put_entries;
        if (put_row[2:0] == 3'd0) begin
          pending <= 1'b1;
          store_word <= word_index;
          store_data <= put_entries;
          word_index <= word_index - 10'd1;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            row <= start_row;
            column <= start_column;
            bank <= start_bank;
            word_index <= start_word;
            entries <= 64'd0;
            done_band <= start_band;
            done_row <= start_row;
            state <= LOAD;
          end
        end
        LOAD: state <= (put_row == 9'd0) ? FINISH : READ;
        READ: state <= CAPTURE;
        CAPTURE: begin
          pointers <= pointer_data;
          state <= STEP;
        end
        STEP: state <= (put_row == 9'd0) ? FINISH : READ;
        FINISH: begin
          if (~pending) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
