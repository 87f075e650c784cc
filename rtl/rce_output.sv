// Tap output

module rce_output
  import rce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [1:0]            first_chain,
  input  logic [2:0]            chains,
  input  logic [3:0][3:0][3:0]  exponent,
  input  logic                  stop,
  output bank_req_t [1:0]       bank_req,
  output logic [1:0]            chain_sel,
  input  logic [1:0][127:0]     bank_rdata,
  output logic                  tap_tvalid,
  input  logic                  tap_tready,
  output logic [127:0]          tap_tdata,
  output logic                  tap_tlast,
  output logic [18:0]           tap_tuser,
  output logic                  done,
  output logic                  packet_open
);

  // Five beats can be outstanding between a read and its acceptance: three
  // in the bank pipeline, one in the buffer and one on the port. The read
  // is therefore held back once five beats are unaccepted.
  localparam int BUFFER_DEPTH = 4;
  localparam int OUTSTANDING_LIMIT = BUFFER_DEPTH + 1;

  logic running;
  logic reading;
  logic stopping;
  logic switch_pending;
  logic [8:0] read_tap;
  logic [2:0] chains_left;
  logic [2:0] outstanding;
  logic issue;
  logic accept;
  logic [3:1] issue_delay;

  assign accept = tap_tvalid && tap_tready;

  // Read issue
  // A new chain starts only once the reads of the previous one have
  // returned, so chain_sel routes both the requests and the read data.
  logic switch_clear;
  logic [8:0] read_point;

  assign switch_clear = !switch_pending || (issue_delay[2:1] == 2'b00);
  assign issue = reading && !stop && switch_clear && (outstanding < 3'(OUTSTANDING_LIMIT));

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      read_point[index] = read_tap[8 - index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      switch_pending <= 1'b0;
      chain_sel <= 2'd0;
      read_tap <= 9'd0;
      chains_left <= 3'd0;
    end else if (start && !running && !stop) begin
      reading <= 1'b1;
      switch_pending <= 1'b0;
      chain_sel <= first_chain;
      read_tap <= 9'd0;
      chains_left <= chains;
    end else if (stop) begin
      reading <= 1'b0;
      switch_pending <= 1'b0;
    end else if (issue) begin
      read_tap <= read_tap + 9'd1;
      if (switch_pending) begin
        chain_sel <= chain_sel + 2'd1;
        switch_pending <= 1'b0;
      end
      if (read_tap == 9'd511) begin
        chains_left <= chains_left - 3'd1;
        if (chains_left == 3'd1) begin
          reading <= 1'b0;
        end else begin
          switch_pending <= 1'b1;
        end
      end
    end
  end

  // Bank requests
  logic [1:0] request_ce;
  logic [7:0] request_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ce <= 2'b00;
    end else if (issue) begin
      request_ce[0] <= !(^read_tap);
      request_ce[1] <= ^read_tap;
    end else begin
      request_ce <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_address <= read_point[8:1];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_req[b].ce = request_ce[b];
      bank_req[b].we = 1'b0;
      bank_req[b].addr = request_address;
      bank_req[b].wdata = '0;
    end
  end

  // Read return tags
  logic [3:0] read_tag [1:3];
  logic [1:0] issue_chain;

  assign issue_chain = switch_pending ? chain_sel + 2'd1 : chain_sel;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_tag[1] <= {^read_tap, read_tap == 9'd511, issue_chain};
    read_tag[2] <= read_tag[1];
    read_tag[3] <= read_tag[2];
  end

  logic arrive;
  logic [127:0] arrive_data;
  logic arrive_last;
  logic [1:0] arrive_chain;

  assign arrive = issue_delay[3];
  assign arrive_data = bank_rdata[read_tag[3][3]];
  assign arrive_last = read_tag[3][2];
  assign arrive_chain = read_tag[3][1:0];

  // Skid buffer
  logic [127:0] buffer_data [BUFFER_DEPTH];
  logic buffer_last [BUFFER_DEPTH];
  logic [1:0] buffer_chain [BUFFER_DEPTH];
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;
  logic [2:0] buffer_count;
  logic port_free;
  logic buffer_filled;
  logic take_buffer;
  logic take_arrival;
  logic push;

  assign port_free = !tap_tvalid || tap_tready;
  assign buffer_filled = buffer_count != 3'd0;
  assign take_buffer = port_free && buffer_filled && !stop && !stopping;
  assign take_arrival = port_free && !buffer_filled && arrive && !stop && !stopping;
  assign push = arrive && !take_arrival && !stop && !stopping;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (take_buffer) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(take_buffer);
    end
  end

  // Write every arrival into the free entry, taken or not. The entries'
  // write enable then becomes a clock gate enable that does not wait for
  // tap_tready, whose budget leaves too little of the cycle for a gate.
  // Only push moves the pointer.
  logic store;

  assign store = arrive && !stop && !stopping;

  always_ff @(posedge clk) begin
    if (store) begin
      buffer_data[buffer_write] <= arrive_data;
      buffer_last[buffer_write] <= arrive_last;
      buffer_chain[buffer_write] <= arrive_chain;
    end
  end

  // Outstanding beats
  always_ff @(posedge clk) begin
    if (!rst_n || !running || stop || stopping) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(accept);
    end
  end

  // Stream port
  // The next port contents depend on registers only, and tap_tready just
  // loads them, because its budget leaves too little of the cycle for more.
  // A beat on a free port is being accepted, so the packet state follows
  // from the port registers.
  logic [127:0] next_data;
  logic next_last;
  logic [1:0] next_chain;
  logic [1:0] packet_chain;
  logic packet_open_next;
  logic [1:0] packet_chain_next;
  logic beat_waiting;
  logic abort_waiting;
  logic port_load;
  logic finish_stop;
  logic finish_run;

  assign next_data = buffer_filled ? buffer_data[buffer_read] : arrive_data;
  assign next_last = buffer_filled ? buffer_last[buffer_read] : arrive_last;
  assign next_chain = buffer_filled ? buffer_chain[buffer_read] : arrive_chain;
  assign packet_open_next = tap_tvalid ? !tap_tlast : packet_open;
  assign packet_chain_next = tap_tvalid ? tap_tuser[1:0] : packet_chain;
  assign beat_waiting = (buffer_filled || arrive) && !stop && !stopping;
  assign abort_waiting = (stop || stopping) && running && packet_open_next;
  assign port_load = port_free && (beat_waiting || abort_waiting);
  assign finish_stop = (stop || stopping) && running && port_free && !packet_open_next;
  assign finish_run = running && !reading && (outstanding == 3'd0) && !stop && !stopping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_tvalid <= 1'b0;
      tap_tdata <= '0;
      tap_tlast <= 1'b0;
      tap_tuser <= '0;
    end else if (port_load) begin
      tap_tvalid <= 1'b1;
      if (beat_waiting) begin
        tap_tdata <= next_data;
        tap_tlast <= next_last;
        tap_tuser <= {1'b0, exponent[next_chain], next_chain};
      end else begin
        tap_tdata <= '0;
        tap_tlast <= 1'b1;
        tap_tuser <= {1'b1, 16'd0, packet_chain_next};
      end
    end else if (port_free) begin
      tap_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_chain <= 2'd0;
    end else if (accept) begin
      packet_open <= !tap_tlast;
      packet_chain <= tap_tuser[1:0];
    end
  end

  // Run state and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      stopping <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running && !stop) begin
        running <= 1'b1;
      end else if (finish_stop || finish_run) begin
        running <= 1'b0;
        stopping <= 1'b0;
        done <= 1'b1;
      end else if (stop && running) begin
        stopping <= 1'b1;
      end
    end
  end

endmodule
