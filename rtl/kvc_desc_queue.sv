module kvc_desc_queue
  import kvc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        q_valid,
  output logic [63:0] q_data,
  input  logic        q_ready,

  output logic [7:0]  occupancy
);

  logic        push;
  logic        pop;
  logic [7:0]  count_next;
  logic        write_valid;
  logic [63:0] write_data;
  logic [6:0]  write_addr;
  logic [6:0]  read_addr;
  logic [7:0]  stored;
  logic        read;
  logic        read_pending;
  logic [63:0] read_data;
  logic [1:0]  out_count;
  logic [1:0]  buffer_valid;
  logic        buffer_write;
  logic        buffer_read;
  logic [63:0] buffer [2];
  logic        head_load;
  logic        buffer_push;
  logic        buffer_pop;

  assign push = in_valid & in_ready;
  assign pop = q_valid & q_ready;
  assign count_next = occupancy + 8'(push) - 8'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      in_ready <= 1'b0;
    end else begin
      occupancy <= count_next;
      in_ready <= count_next != 8'(DESC_QUEUE_DEPTH);
    end
  end

  // write register in front of the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_data <= in_data;
    end
  end

  // register file, one read in flight at most
  assign out_count = 2'(q_valid) + 2'(buffer_valid[0]) + 2'(buffer_valid[1]);
  assign read = (stored != '0) & ((out_count + 2'(read_pending)) != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (write_valid) begin
        write_addr <= write_addr + 7'd1;
      end
      if (read) begin
        read_addr <= read_addr + 7'd1;
      end
      stored <= stored + 8'(write_valid) - 8'(read);
      read_pending <= read;
    end
  end

  kvc_regfile_128x64 u_regfile (
    .clk          (clk),
    .read_enable  (read),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // show-ahead head with two more entries behind it
  assign head_load = ~q_valid | pop;
  assign buffer_pop = head_load & (|buffer_valid);
  assign buffer_push = read_pending & ~(head_load & ~(|buffer_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      buffer_valid <= 2'b00;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      q_valid <= ~head_load | read_pending | (|buffer_valid);
      if (buffer_push) begin
        buffer_write <= ~buffer_write;
      end
      if (buffer_pop) begin
        buffer_read <= ~buffer_read;
      end
      for (int i = 0; i < 2; i++) begin
        if (buffer_push & (buffer_write == 1'(i))) begin
          buffer_valid[i] <= 1'b1;
        end else if (buffer_pop & (buffer_read == 1'(i))) begin
          buffer_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (|buffer_valid) begin
        q_data <= buffer[buffer_read];
      end else if (read_pending) begin
        q_data <= read_data;
      end
    end
    if (buffer_push) begin
      buffer[buffer_write] <= read_data;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(buffer_push && buffer_valid[buffer_write]));

endmodule
