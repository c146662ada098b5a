module reg_port
  import eboli_pkg::*;
(
  input  logic        reg_clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        commit_req,
  output commit_t     commit_payload,
  input  logic        commit_ack,

  input  logic        status_req,
  input  status_t     status_payload,
  output logic        status_ack
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_P1 = 10'h004;
  localparam logic [9:0] ADDR_P2 = 10'h005;
  localparam logic [9:0] ADDR_UNIQUENESS = 10'h006;
  localparam logic [9:0] ADDR_HEIGHT = 10'h007;
  localparam logic [9:0] ADDR_FEATHER = 10'h008;
  localparam logic [9:0] ADDR_RAMP = 10'h009;
  localparam logic [9:0] ADDR_GSHIFT = 10'h00A;

  localparam logic [31:0] ID_VALUE = {16'hEB05, 8'd1, 8'(D)};

  // crossings in
  logic commit_seen;
  logic status_seen;

  sync_cell u_commit_sync (
    .clk (reg_clk),
    .d   (commit_ack),
    .q   (commit_seen)
  );

  sync_cell u_status_sync (
    .clk (reg_clk),
    .d   (status_req),
    .q   (status_seen)
  );

  // access decode
  logic       ack;
  logic       access;
  logic       busy;
  logic [9:0] word;
  logic       write_open;
  logic       commit_open;

  assign access = reg_req & ~ack;
  assign busy = commit_req | commit_seen;
  assign word = reg_addr[11:2];
  assign write_open = access & reg_write & ~busy;
  assign commit_open = write_open & (word == ADDR_COMMIT) & reg_wdata[0];

  // write clamps
  logic [7:0] p2_value;
  logic [8:0] height_field;
  logic [8:0] height_value;

  assign p2_value = (reg_wdata[7:0] > P2_MAX) ? P2_MAX : reg_wdata[7:0];
  assign height_field = reg_wdata[8:0];

  always_comb begin
    height_value = height_field;
    if (height_field == 9'd0) begin
      height_value = 9'd1;
    end else if (height_field > 9'(MAX_CELL_ROWS)) begin
      height_value = 9'(MAX_CELL_ROWS);
    end
  end

  // shadow registers
  cfg_t shadow;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      shadow <= CFG_RESET;
    end else if (write_open) begin
      case (word)
        ADDR_P1: shadow.p1 <= reg_wdata[7:0];
        ADDR_P2: shadow.p2 <= p2_value;
        ADDR_UNIQUENESS: shadow.uniq <= reg_wdata[5:0];
        ADDR_HEIGHT: shadow.height <= height_value;
        ADDR_FEATHER: shadow.feather <= reg_wdata[2:0];
        ADDR_RAMP: shadow.ramp <= reg_wdata[2:0];
        ADDR_GSHIFT: shadow.gshift <= reg_wdata[1:0];
        default: ;
      endcase
    end
  end

  // commit sender
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      commit_req <= 1'b0;
    end else if (commit_open) begin
      commit_req <= 1'b1;
    end else if (commit_seen) begin
      commit_req <= 1'b0;
    end
  end

  // The payload has no reset. A reset of this domain drops the request while the
  // core may still be sampling the payload, so it must not change until the next commit.
  always_ff @(posedge reg_clk) begin
    if (commit_open) begin
      commit_payload.cfg <= shadow;
      commit_payload.clear <= reg_wdata[1];
    end
  end

  // status receiver
  status_t status_value;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      status_ack <= 1'b0;
      status_value <= '0;
    end else if (status_seen & ~status_ack) begin
      status_ack <= 1'b1;
      status_value <= status_payload;
    end else if (~status_seen) begin
      status_ack <= 1'b0;
    end
  end

  // read mux
  logic [15:0] read_high;
  logic [8:0]  read_low;

  always_comb begin
    read_high = 16'd0;
    read_low = 9'd0;
    case (word)
      ADDR_ID: begin
        read_high = ID_VALUE[31:16];
        read_low = ID_VALUE[8:0];
      end
      ADDR_STATUS: begin
        read_high = status_value.frame_count;
        read_low = {1'b0, status_value.band, status_value.in_band, status_value.err_frame, status_value.err_band, busy};
      end
      ADDR_P1: read_low = {1'b0, shadow.p1};
      ADDR_P2: read_low = {1'b0, shadow.p2};
      ADDR_UNIQUENESS: read_low = {3'd0, shadow.uniq};
      ADDR_HEIGHT: read_low = shadow.height;
      ADDR_FEATHER: read_low = {6'd0, shadow.feather};
      ADDR_RAMP: read_low = {6'd0, shadow.ramp};
      ADDR_GSHIFT: read_low = {7'd0, shadow.gshift};
      default: ;
    endcase
  end

  // Bits 15 to 9 of every register read as 0, so only the other bits are held.
  logic [15:0] rdata_high;
  logic [8:0]  rdata_low;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      ack <= 1'b0;
      rdata_high <= 16'd0;
      rdata_low <= 9'd0;
    end else begin
      ack <= access;
      if (access) begin
        rdata_high <= reg_write ? 16'd0 : read_high;
        rdata_low <= reg_write ? 9'd0 : read_low;
      end
    end
  end

  assign reg_rdata = {rdata_high, 7'd0, rdata_low};

  // An access sampled at the edge at which the reset takes hold has already been carried
  // out, so its acknowledge shows in the first reset cycle and is cleared at the next edge.
  assign reg_ack = ack;

endmodule
