module bf_usb_port (
  input  logic        clk,
  input  logic        rst_n,

  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        reg_start,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_busy,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata,

  input  logic        hram_ready,
  output logic        command_push,
  output logic        command_write,
  output logic [21:0] command_address,
  output logic [12:0] command_count,
  input  logic        command_full,
  output logic        wdata_push,
  output logic [15:0] wdata_word,
  input  logic        wdata_full,
  output logic        rdata_pop,
  input  logic [15:0] rdata_word,
  input  logic        rdata_empty,
  input  logic        status_empty,
  input  logic [1:0]  status_code,
  output logic        status_pop
);

  localparam logic [7:0] OP_REG_WRITE = 8'h10;
  localparam logic [7:0] OP_REG_READ = 8'h11;
  localparam logic [7:0] OP_HRAM_WRITE = 8'h20;
  localparam logic [7:0] OP_HRAM_READ = 8'h21;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RANGE = 2'd1;
  localparam logic [1:0] STATUS_COUNT = 2'd2;
  localparam logic [1:0] STATUS_LOST = 2'd3;

  assign usb_siwu_n = 1'b1;

  // pin registers
  logic [7:0] data_out;
  logic       data_oe;
  logic [7:0] rx_byte;
  logic       rx_take;
  logic       rxf_q, txe_q;

  assign usb_data = data_oe ? data_out : 8'bz;

  // input delay
  // The FT232H can change its outputs 1 ns after usb_clk, before the clock
  // reaches the input registers through the primary tree, so every input
  // passes a fixed 80-tap delay (2 ns nominal) that moves the hold
  // requirement into the setup margin.
  localparam int INPUT_DELAY_TAPS = 80;

  logic [7:0] data_in;
  logic       rxf_in_n, txe_in_n;

  for (genvar i = 0; i < 8; i++) begin : gen_data_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_TAPS)) data_delay (.A(usb_data[i]), .Z(data_in[i]));
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_TAPS)) rxf_delay (.A(usb_rxf_n), .Z(rxf_in_n));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_TAPS)) txe_delay (.A(usb_txe_n), .Z(txe_in_n));

  // receive and transmit queues
  logic [7:0] rx_queue [16];
  logic [4:0] rx_head, rx_tail;
  logic [4:0] rx_count;
  logic       rx_pop;
  logic [7:0] rx_front;

  logic [7:0] tx_queue [16];
  logic [4:0] tx_head, tx_tail;
  logic [4:0] tx_count;
  logic       tx_push;
  logic [7:0] tx_byte;
  logic       tx_taken;
  logic       tx_full;

  assign rx_count = rx_tail - rx_head;
  assign rx_front = rx_queue[rx_head[3:0]];
  assign tx_count = tx_tail - tx_head;
  assign tx_full = tx_count[4];

  always_ff @(posedge clk) begin
    if (rx_take) rx_queue[rx_tail[3:0]] <= rx_byte;
    if (tx_push && !tx_full) tx_queue[tx_tail[3:0]] <= tx_byte;
  end

  // bus direction
  localparam logic [1:0] BUS_IDLE = 2'd0;
  localparam logic [1:0] BUS_OPEN = 2'd1;
  localparam logic [1:0] BUS_READ = 2'd2;
  localparam logic [1:0] BUS_WRITE = 2'd3;

  logic [1:0] bus_state;
  logic       rx_room;
  logic [4:0] tx_left;

  // a byte is written on the edge where both WR# and TXE# are low at the pins
  assign tx_taken = !usb_wr_n && !txe_in_n;
  assign tx_left = tx_count - 5'(tx_taken);
  assign rx_room = rx_count <= 5'd11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      usb_rd_n <= 1'b1;
      usb_wr_n <= 1'b1;
      usb_oe_n <= 1'b1;
      data_oe <= 1'b0;
      data_out <= '0;
      rx_take <= 1'b0;
      rx_byte <= '0;
      rxf_q <= 1'b1;
      txe_q <= 1'b1;
      rx_tail <= '0;
      tx_head <= '0;
    end else begin
      rxf_q <= rxf_in_n;
      txe_q <= txe_in_n;
      rx_byte <= data_in;
      rx_take <= !usb_rd_n && !rxf_in_n;
      if (rx_take) rx_tail <= rx_tail + 5'd1;
      if (tx_taken) tx_head <= tx_head + 5'd1;

      case (bus_state)
        BUS_IDLE: begin
          if (tx_count != 0 && !txe_q) begin
            bus_state <= BUS_WRITE;
            data_oe <= 1'b1;
            data_out <= tx_queue[tx_head[3:0]];
            usb_wr_n <= 1'b0;
          end else if (!rxf_q && rx_room) begin
            bus_state <= BUS_OPEN;
            usb_oe_n <= 1'b0;
          end
        end
        BUS_OPEN: begin
          bus_state <= BUS_READ;
          usb_rd_n <= 1'b0;
        end
        BUS_READ: begin
          if (!rx_room || rxf_q || (tx_count != 0 && !txe_q)) begin
            bus_state <= BUS_IDLE;
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
          end
        end
        BUS_WRITE: begin
          // the next byte is chosen from the TXE# pin in this very cycle
          if (tx_left == 0 || (!tx_taken && txe_q)) begin
            bus_state <= BUS_IDLE;
            usb_wr_n <= 1'b1;
            data_oe <= 1'b0;
          end else begin
            data_out <= tx_taken ? tx_queue[4'(tx_head[3:0] + 4'd1)] : tx_queue[tx_head[3:0]];
          end
        end
      endcase
    end
  end

  // command parser
  localparam logic [3:0] P_OPCODE = 4'd0;
  localparam logic [3:0] P_ARGUMENTS = 4'd1;
  localparam logic [3:0] P_EXECUTE = 4'd2;
  localparam logic [3:0] P_REGISTER = 4'd3;
  localparam logic [3:0] P_DISCARD = 4'd4;
  localparam logic [3:0] P_WRITE_DATA = 4'd5;
  localparam logic [3:0] P_WRITE_STATUS = 4'd6;
  localparam logic [3:0] P_READ_FETCH = 4'd7;
  localparam logic [3:0] P_READ_LOW = 4'd8;
  localparam logic [3:0] P_READ_HIGH = 4'd9;
  localparam logic [3:0] P_REPLY = 4'd10;

  logic [3:0]  parse_state, after_reply;
  logic [7:0]  opcode;
  logic [47:0] arguments;
  logic [2:0]  argument_count, argument_index;
  logic [47:0] reply;
  logic [2:0]  reply_length, reply_index;
  logic [16:0] byte_count;
  logic [12:0] word_count;
  logic [7:0]  low_byte;
  logic        low_held;
  logic        lost;
  logic [15:0] read_word;
  logic        read_pending;

  logic [23:0] hram_address;
  logic [15:0] hram_count;
  logic [24:0] hram_end;
  logic [1:0]  hram_check;

  assign hram_address = arguments[23:0];
  assign hram_count = arguments[39:24];
  assign hram_end = {1'b0, hram_address} + {8'd0, hram_count, 1'b0};

  always_comb begin
    hram_check = STATUS_OK;
    if (hram_count == 0 || hram_count > 16'd4096) hram_check = STATUS_COUNT;
    else if (hram_address[0] || hram_end > 25'h80_0000) hram_check = STATUS_RANGE;
  end

  assign rx_pop = (parse_state == P_OPCODE || parse_state == P_ARGUMENTS || parse_state == P_DISCARD
                   || (parse_state == P_WRITE_DATA && !(low_held && !lost && wdata_full)))
                  && rx_count != 0;

  assign reg_write = opcode == OP_REG_WRITE;
  assign reg_address = arguments[15:0];
  assign reg_wdata = arguments[47:16];
  assign reg_start = parse_state == P_EXECUTE && (opcode == OP_REG_WRITE || opcode == OP_REG_READ) && !reg_busy;

  assign command_write = opcode == OP_HRAM_WRITE;
  assign command_address = hram_address[22:1];
  assign command_count = hram_count[12:0];
  assign command_push = parse_state == P_EXECUTE && (opcode == OP_HRAM_WRITE || opcode == OP_HRAM_READ)
                        && hram_check == STATUS_OK && hram_ready && !command_full;

  assign wdata_push = parse_state == P_WRITE_DATA && rx_count != 0 && low_held && !lost && !wdata_full;
  assign wdata_word = {rx_front, low_byte};
  assign status_pop = parse_state == P_WRITE_STATUS && !lost && !status_empty;
  assign rdata_pop = parse_state == P_READ_FETCH && !lost && !rdata_empty && !read_pending;

  always_comb begin
    tx_push = 1'b0;
    tx_byte = reply[8*reply_index +: 8];
    case (parse_state)
      P_REPLY: tx_push = 1'b1;
      P_READ_LOW: begin
        tx_push = 1'b1;
        tx_byte = read_word[7:0];
      end
      P_READ_HIGH: begin
        tx_push = 1'b1;
        tx_byte = read_word[15:8];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= P_OPCODE;
      after_reply <= P_OPCODE;
      opcode <= '0;
      arguments <= '0;
      argument_count <= '0;
      argument_index <= '0;
      reply <= '0;
      reply_length <= '0;
      reply_index <= '0;
      byte_count <= '0;
      word_count <= '0;
      low_byte <= '0;
      low_held <= 1'b0;
      lost <= 1'b0;
      read_word <= '0;
      read_pending <= 1'b0;
      rx_head <= '0;
      tx_tail <= '0;
    end else begin
      if (rx_pop) rx_head <= rx_head + 5'd1;
      if (tx_push && !tx_full) tx_tail <= tx_tail + 5'd1;

      // a reset of the hram domain at any time after the command was passed on loses it
      if (!hram_ready) lost <= 1'b1;

      case (parse_state)
        P_OPCODE: if (rx_count != 0) begin
          opcode <= rx_front;
          arguments <= '0;
          argument_index <= '0;
          case (rx_front)
            OP_REG_WRITE: begin argument_count <= 3'd6; parse_state <= P_ARGUMENTS; end
            OP_REG_READ: begin argument_count <= 3'd2; parse_state <= P_ARGUMENTS; end
            OP_HRAM_WRITE, OP_HRAM_READ: begin argument_count <= 3'd5; parse_state <= P_ARGUMENTS; end
            default: begin
              reply <= {32'd0, rx_front, 8'hFF};
              reply_length <= 3'd2;
              reply_index <= '0;
              after_reply <= P_OPCODE;
              parse_state <= P_REPLY;
            end
          endcase
        end

        P_ARGUMENTS: if (rx_count != 0) begin
          arguments[8*argument_index +: 8] <= rx_front;
          argument_index <= argument_index + 3'd1;
          if (argument_index == argument_count - 3'd1) parse_state <= P_EXECUTE;
        end

        // A HyperRAM command is held here while the hram domain is in reset
        // instead of being refused, because a soft reset of that domain lasts
        // well under a microsecond and the next command must still be carried out.
        P_EXECUTE: begin
          reply_index <= '0;
          case (opcode)
            OP_REG_WRITE, OP_REG_READ: if (reg_start) parse_state <= P_REGISTER;
            OP_HRAM_WRITE: begin
              if (hram_check != STATUS_OK) begin
                reply <= {32'd0, 6'd0, hram_check, 8'hA0};
                reply_length <= 3'd2;
                byte_count <= {hram_count, 1'b0};
                parse_state <= (hram_count == 0) ? P_REPLY : P_DISCARD;
                after_reply <= P_OPCODE;
              end else if (command_push) begin
                word_count <= hram_count[12:0];
                low_held <= 1'b0;
                lost <= 1'b0;
                parse_state <= P_WRITE_DATA;
              end
            end
            default: begin
              reply_length <= 3'd2;
              if (hram_check != STATUS_OK) begin
                reply <= {32'd0, 6'd0, hram_check, 8'hA1};
                after_reply <= P_OPCODE;
                parse_state <= P_REPLY;
              end else if (command_push) begin
                reply <= {32'd0, 8'h00, 8'hA1};
                word_count <= hram_count[12:0];
                lost <= 1'b0;
                read_pending <= 1'b0;
                after_reply <= P_READ_FETCH;
                parse_state <= P_REPLY;
              end
            end
          endcase
        end

        P_REGISTER: if (reg_done) begin
          if (opcode == OP_REG_WRITE) begin
            reply <= {32'd0, 7'd0, reg_error, 8'h90};
            reply_length <= 3'd2;
          end else begin
            reply <= {reg_error ? 32'd0 : reg_rdata, 7'd0, reg_error, 8'h91};
            reply_length <= 3'd6;
          end
          after_reply <= P_OPCODE;
          parse_state <= P_REPLY;
        end

        P_DISCARD: if (rx_count != 0) begin
          byte_count <= byte_count - 17'd1;
          if (byte_count == 17'd1) parse_state <= P_REPLY;
        end

        P_WRITE_DATA: if (rx_pop) begin
          if (!low_held) begin
            low_byte <= rx_front;
            low_held <= 1'b1;
          end else begin
            low_held <= 1'b0;
            word_count <= word_count - 13'd1;
            if (word_count == 13'd1) parse_state <= P_WRITE_STATUS;
          end
        end

        P_WRITE_STATUS: if (lost || !status_empty) begin
          reply <= {32'd0, 6'd0, lost ? STATUS_LOST : status_code, 8'hA0};
          reply_length <= 3'd2;
          after_reply <= P_OPCODE;
          parse_state <= P_REPLY;
        end

        // read words are sent low byte first, and as zeros once the transfer is lost
        P_READ_FETCH: begin
          if (lost) begin
            read_word <= '0;
            parse_state <= P_READ_LOW;
          end else if (read_pending) begin
            read_word <= rdata_word;
            read_pending <= 1'b0;
            parse_state <= P_READ_LOW;
          end else if (rdata_pop) begin
            read_pending <= 1'b1;
          end
        end

        P_READ_LOW: if (!tx_full) parse_state <= P_READ_HIGH;

        P_READ_HIGH: if (!tx_full) begin
          word_count <= word_count - 13'd1;
          parse_state <= (word_count == 13'd1) ? P_OPCODE : P_READ_FETCH;
        end

        P_REPLY: if (!tx_full) begin
          reply_index <= reply_index + 3'd1;
          if (reply_index == reply_length - 3'd1) parse_state <= after_reply;
        end

        default: parse_state <= P_OPCODE;
      endcase
    end
  end

endmodule
