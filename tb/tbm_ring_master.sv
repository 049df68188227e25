// Control ring master of the testbench and monitor of ring_out
module tbm_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  localparam int ANSWER_TIMEOUT = 100;

  bit armed = 1'b0;
  int errors = 0;
  int answers = 0;

  bit [7:0] send_queue [$];
  bit waiting = 1'b0;
  bit waiting_write = 1'b0;
  int answer_bytes = 0;
  int wait_cycles = 0;
  bit [39:0] answer = '0;
  bit answer_done = 1'b0;
  bit dropped = 1'b0;
  int release_edges = 0;

  // Rising edges so far, and the edges at which the block takes the latest
  // header and the request's last byte
  int edge_count = 0;
  int header_edge = -1;
  int last_byte_edge = -1;
  int headers = 0;
  int request_length = 0;
  int request_bytes = 0;

  // A second read header sent in the cycle of the last answer byte
  bit [7:0] chain_header = 8'h00;
  bit chain_armed = 1'b0;
  bit chain_sent = 1'b0;
  bit [39:0] first_answer = '0;

  initial ring_in = 8'h00;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] RING ERROR: %s", $realtime, message);
  endfunction

  // Drive on the falling edge
  always @(negedge ring_clk) begin
    if (send_queue.size() > 0) begin
      ring_in = send_queue.pop_front();
      if (request_bytes > 0) begin
        if (request_bytes == request_length) begin
          header_edge = edge_count + 1;
          headers++;
        end
        request_bytes--;
        if (request_bytes == 0)
          last_byte_edge = edge_count + 1;
      end
    end else if (chain_armed && !chain_sent && waiting && answer_bytes == 4) begin
      ring_in = chain_header;
      chain_sent = 1'b1;
      header_edge = edge_count + 1;
      last_byte_edge = edge_count + 1;
      headers++;
    end else
      ring_in = 8'h00;
  end

  // Watch ring_out on the rising edge
  always @(posedge ring_clk) begin
    edge_count++;
    release_edges = ring_rst_n ? release_edges + 1 : 0;
    if (armed && ring_rst_n) begin
      if (!waiting) begin
        if (ring_out != 8'h00)
          fail($sformatf("ring_out 0x%02h with no request outstanding", ring_out));
      end else if (answer_bytes == 0) begin
        // The status byte is put out at the third edge after the one that
        // takes the last request byte, and is seen here one edge later.
        if (ring_out != 8'h00 && (last_byte_edge < 0 || edge_count < last_byte_edge + 4))
          fail($sformatf("ring_out 0x%02h at edge %0d after the request's last byte, before its answer can start",
                         ring_out, edge_count - last_byte_edge));
        else if (ring_out != 8'h00) begin
          if (ring_out[7] != 1'b1 || ring_out[6] != waiting_write || ring_out[4:0] != 5'd0)
            fail($sformatf("status byte 0x%02h for a %s", ring_out, waiting_write ? "write" : "read"));
          answer[7:0] = ring_out;
          answer_bytes = 1;
        end else begin
          wait_cycles++;
          if (wait_cycles > ANSWER_TIMEOUT) begin
            fail("no answer on the ring");
            waiting = 1'b0;
            dropped = 1'b1;
            answer_done = 1'b1;
          end
        end
      end else begin
        answer[8*answer_bytes +: 8] = ring_out;
        answer_bytes++;
        if (answer_bytes == 5) begin
          answers++;
          if (chain_sent) begin
            first_answer = answer;
            chain_armed = 1'b0;
            chain_sent = 1'b0;
            waiting_write = 1'b0;
            answer_bytes = 0;
            wait_cycles = 0;
          end else begin
            waiting = 1'b0;
            answer_done = 1'b1;
          end
        end
      end
    end
  end

  // Ring reset drops the request in progress; ring_out is idle at once
  always @(negedge ring_rst_n) begin
    send_queue.delete();
    request_bytes = 0;
    chain_armed = 1'b0;
    chain_sent = 1'b0;
    if (waiting) begin
      waiting = 1'b0;
      dropped = 1'b1;
      answer_done = 1'b1;
    end
    #0.001;
    if (armed && ring_out != 8'h00)
      fail($sformatf("ring_out 0x%02h just after ring_rst_n fell", ring_out));
  end

  always @(ring_out) begin
    if (armed && !ring_rst_n && ring_out != 8'h00)
      fail($sformatf("ring_out 0x%02h while ring_rst_n is low", ring_out));
  end

  // One request and its answer. Returns with dropped set when a ring reset
  // took the request away.
  task automatic access(input bit write, input bit [5:0] address, input bit [31:0] write_data,
                        output bit error, output bit [31:0] read_data, output bit was_dropped);
    // after a ring reset the first header goes out in the cycle after the
    // fourth edge
    do begin
      @(posedge ring_clk);
      #0.1;
    end while (waiting || send_queue.size() > 0 || release_edges < 4);
    answer_done = 1'b0;
    dropped = 1'b0;
    last_byte_edge = -1;
    request_length = write ? 5 : 1;
    request_bytes = request_length;
    send_queue.push_back({1'b1, write, address});
    if (write)
      for (int i = 0; i < 4; i++)
        send_queue.push_back(write_data[8*i +: 8]);
    waiting_write = write;
    answer_bytes = 0;
    wait_cycles = 0;
    waiting = 1'b1;
    while (!answer_done)
      @(posedge ring_clk);
    error = answer[5];
    read_data = answer[39:8];
    was_dropped = dropped;
    if (!dropped && write && answer[39:8] != 32'd0)
      fail($sformatf("write answer carries data 0x%08h", answer[39:8]));
  endtask

  // Two reads, the second header in the cycle of the first answer's last byte
  task automatic read_pair(input bit [5:0] first_address, input bit [5:0] second_address,
                           output bit [39:0] first, output bit [39:0] second);
    do begin
      @(posedge ring_clk);
      #0.1;
    end while (waiting || send_queue.size() > 0 || release_edges < 4);
    answer_done = 1'b0;
    dropped = 1'b0;
    chain_header = {1'b1, 1'b0, second_address};
    chain_armed = 1'b1;
    chain_sent = 1'b0;
    last_byte_edge = -1;
    request_length = 1;
    request_bytes = 1;
    send_queue.push_back({1'b1, 1'b0, first_address});
    waiting_write = 1'b0;
    answer_bytes = 0;
    wait_cycles = 0;
    waiting = 1'b1;
    while (!answer_done)
      @(posedge ring_clk);
    first = first_answer;
    second = answer;
  endtask

  // A header sent while an answer is pending must be ignored
  task automatic send_stray_header(input bit [5:0] address);
    send_queue.push_back({1'b1, 1'b0, address});
  endtask

endmodule
