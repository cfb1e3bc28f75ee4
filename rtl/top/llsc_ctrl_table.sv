// Table engine in the core domain. It takes one request at a time from the
// control domain, reads or read-modify-writes an index entry over the index
// table port, or sends a configuration frame to one partition (to all four for
// a BIST start) and collects the four-byte answer. It also holds the BIST busy
// and done flags, so that a control reset alone does not lose a running BIST.

module llsc_ctrl_table (
  input  logic                clk,
  input  logic                rst,
  input  logic                part_rst,
  input  logic                scan_en,

  // request from the control domain
  input  logic                request,
  input  logic [1:0]          request_kind,
  input  logic                request_write,
  input  logic [1:0]          request_partition,
  input  logic [11:0]         request_address,
  input  logic                request_word,
  input  logic [31:0]         request_wdata,
  output logic                ack,
  output logic [31:0]         ack_rdata,
  output logic                taken,
  output logic                busy,

  // index table port
  output logic                idx_req,
  output logic                idx_we,
  output logic [11:0]         idx_source,
  output logic [38:0]         idx_wdata,
  input  logic [38:0]         idx_rdata,

  // configuration bus
  output logic [3:0]          cfg_valid,
  output logic [7:0]          cfg_data,
  input  logic [3:0]          cfg_rsp_valid,
  input  logic [3:0][7:0]     cfg_rsp_data,
  input  logic [3:0]          cfg_bist_busy,
  input  logic [3:0][5:0]     cfg_bist_fail,

  // memory BIST
  output logic                index_bist_start,
  output logic                index_bist_all,
  input  logic                index_bist_busy,
  input  logic [1:0]          index_bist_fail,
  output logic                bist_busy,
  output logic                bist_done,
  output logic [25:0]         bist_fail
);

  import llsc_ctrl_pkg::*;

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    INDEX_READ  = 3'd1,
    INDEX_WRITE = 3'd2,
    FRAME       = 3'd3,
    ANSWER      = 3'd4,
    ACK         = 3'd5
  } state_t;

  state_t         state_q;
  logic           accept;

  logic [1:0]     kind_q;
  logic           write_q;
  logic [1:0]     partition_q;
  logic [11:0]    address_q;
  logic           word_q;
  logic [31:0]    wdata_q;

  logic [1:0]     wait_q;
  logic           idx_req_q;
  logic           idx_we_q;
  logic [38:0]    idx_wdata_q;
  logic [3:0]     target_q;
  logic [2:0]     byte_q;
  logic [3:0]     cfg_valid_q;
  logic [7:0]     cfg_data_q;
  logic [3:0]     rsp_valid_q;
  logic [3:0][7:0] rsp_data_q;
  logic [3:0][2:0] rsp_count_q;
  logic [3:0]     part_bist_busy_q;
  logic [3:0][5:0] part_bist_fail_q;
  logic           ack_q;
  logic [31:0]    rdata_q;
  logic           taken_q;

  logic           index_bist_start_q;
  logic           bist_busy_q;
  logic           bist_wait_q;
  logic           bist_done_q;

  // The partitions leave reset one cycle after the top, so no request is
  // taken before part_rst has fallen.
  assign accept = state_q == IDLE && request && !rst && !part_rst;

  // Taken lasts until the control domain drops the request, and the core
  // reset does not clear it. The control domain reads it to tell whether a
  // BIST start cut short by a core reset had already begun.
  always_ff @(posedge clk) begin
    if (!request) begin
      taken_q <= 1'b0;
    end else if (accept) begin
      taken_q <= 1'b1;
    end
  end

  // request fields, held for the whole access
  logic request_clk;

  llsc_clock_gate u_request_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    kind_q <= request_kind;
    write_q <= request_write;
    partition_q <= request_partition;
    address_q <= request_address;
    word_q <= request_word;
    wdata_q <= request_wdata;
  end

  // index entry update
  logic [38:0] index_merged;
  logic [31:0] index_field;

  assign index_merged = word_q ? {wdata_q[27:0], idx_rdata[10:0]} : {idx_rdata[38:11], wdata_q[10:0]};
  assign index_field = word_q ? {4'b0, idx_rdata[38:11]} : {21'b0, idx_rdata[10:0]};

  // frame bytes: op, address, data, most significant first
  logic [7:0]  frame_op;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  logic [55:0] frame;
  logic [7:0]  frame_byte;

  always_comb begin
    case (kind_q)
      KIND_EDGE: frame_op = write_q ? llsc_pkg::CFG_EDGE_WR : llsc_pkg::CFG_EDGE_RD;
      KIND_ACC:  frame_op = write_q ? llsc_pkg::CFG_ACC_WR : llsc_pkg::CFG_ACC_RD;
      default:   frame_op = llsc_pkg::CFG_BIST_START;
    endcase
  end

  assign frame_address = kind_q == KIND_BIST ? 16'b0 : {5'b0, address_q[10:0]};
  assign frame_data = write_q ? wdata_q : 32'b0;
  assign frame = {frame_op, frame_address, frame_data};
  assign frame_byte = frame[8 * (6 - byte_q) +: 8];

  // answer complete when every addressed partition has sent four bytes
  logic answer_done;

  always_comb begin
    answer_done = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (target_q[p] && rsp_count_q[p] != 3'd4) begin
        answer_done = 1'b0;
      end
    end
  end

  // partition inputs, registered at this end
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= '0;
      part_bist_busy_q <= '0;
    end else begin
      rsp_valid_q <= cfg_rsp_valid;
      part_bist_busy_q <= cfg_bist_busy;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= cfg_rsp_data;
    part_bist_fail_q <= cfg_bist_fail;
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      wait_q <= '0;
      idx_req_q <= 1'b0;
      idx_we_q <= 1'b0;
      target_q <= '0;
      byte_q <= '0;
      cfg_valid_q <= '0;
      cfg_data_q <= '0;
      rsp_count_q <= '0;
      ack_q <= 1'b0;
      rdata_q <= '0;
      index_bist_start_q <= 1'b0;
      bist_busy_q <= 1'b0;
      bist_wait_q <= 1'b0;
      bist_done_q <= 1'b0;
    end else begin
      index_bist_start_q <= 1'b0;

      for (int p = 0; p < 4; p++) begin
        if (rsp_valid_q[p]) begin
          rsp_count_q[p] <= rsp_count_q[p] + 3'd1;
        end
      end

      case (state_q)
        IDLE: begin
          if (accept) begin
            rsp_count_q <= '0;
            byte_q <= '0;
            wait_q <= '0;
            if (request_kind == KIND_INDEX) begin
              idx_req_q <= 1'b1;
              idx_we_q <= 1'b0;
              state_q <= INDEX_READ;
            end else begin
              target_q <= request_kind == KIND_BIST ? 4'b1111 : 4'b0001 << request_partition;
              state_q <= FRAME;
            end
            if (request_kind == KIND_BIST) begin
              index_bist_start_q <= 1'b1;
              bist_busy_q <= 1'b1;
              bist_wait_q <= 1'b0;
              bist_done_q <= 1'b0;
            end
          end
        end

        // The entry is valid two cycles after the read request.
        INDEX_READ: begin
          idx_req_q <= 1'b0;
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            if (write_q) begin
              idx_req_q <= 1'b1;
              idx_we_q <= 1'b1;
              idx_wdata_q <= index_merged;
              state_q <= INDEX_WRITE;
            end else begin
              rdata_q <= index_field;
              ack_q <= 1'b1;
              state_q <= ACK;
            end
          end
        end

        INDEX_WRITE: begin
          idx_req_q <= 1'b0;
          idx_we_q <= 1'b0;
          rdata_q <= '0;
          ack_q <= 1'b1;
          state_q <= ACK;
        end

        FRAME: begin
          byte_q <= byte_q + 3'd1;
          if (byte_q == 3'd7) begin
            cfg_valid_q <= '0;
            state_q <= ANSWER;
          end else begin
            cfg_valid_q <= target_q;
            cfg_data_q <= frame_byte;
          end
        end

        ANSWER: begin
          if (rsp_valid_q[partition_q]) begin
            rdata_q <= {rdata_q[23:0], rsp_data_q[partition_q]};
          end
          if (answer_done) begin
            ack_q <= 1'b1;
            bist_wait_q <= kind_q == KIND_BIST;
            state_q <= ACK;
          end
        end

        // request and ack are levels that each wait for the other side, so
        // the handshake holds for any ratio of the two clocks.
        ACK: begin
          if (!request) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      // BIST ends when every engine has finished
      if (bist_wait_q && !index_bist_busy && part_bist_busy_q == '0) begin
        bist_wait_q <= 1'b0;
        bist_busy_q <= 1'b0;
        bist_done_q <= 1'b1;
      end
    end
  end

  // outputs
  assign ack = ack_q;
  assign ack_rdata = rdata_q;
  assign taken = taken_q;
  assign busy = state_q != IDLE;

  assign idx_req = idx_req_q;
  assign idx_we = idx_we_q;
  assign idx_source = address_q;
  assign idx_wdata = idx_wdata_q;

  assign cfg_valid = cfg_valid_q;
  assign cfg_data = cfg_data_q;

  assign index_bist_start = index_bist_start_q;
  assign index_bist_all = wdata_q[0];
  assign bist_busy = bist_busy_q;
  assign bist_done = bist_done_q;
  assign bist_fail = {part_bist_fail_q, index_bist_fail};

endmodule
