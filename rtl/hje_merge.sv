// Merge of the four slices' match records onto the result port.
// Each slice's records pass an input register and then a FIFO of MATCH_CREDITS entries, and
// a credit goes back to the slice when a record leaves its FIFO. Every cycle a round-robin
// takes the heads of up to two FIFOs, starting after the last slice served, and packs them
// into one beat. An output register and a skid register drive the port, so tdata, tkeep and
// tvalid come from flops and the port can take one beat per cycle while tready is high.

module hje_merge
  import hje_pkg::SLICES;
  import hje_pkg::SLICE_BITS;
  import hje_pkg::RECORD_BITS;
  import hje_pkg::RESULT_BITS;
  import hje_pkg::MATCH_CREDITS;
(
  input  logic                   clk,
  input  logic                   reset_port,
  input  logic                   reset_logic,
  input  logic                   scan_en,

  input  logic [SLICES-1:0]      match_valid,
  input  logic [RECORD_BITS-1:0] match_record [SLICES],
  output logic [SLICES-1:0]      match_credit,

  output logic [RESULT_BITS-1:0] m_axis_res_tdata,
  output logic                   m_axis_res_tvalid,
  input  logic                   m_axis_res_tready,
  output logic [47:0]            m_axis_res_tkeep,

  output logic [1:0]             records_sent,
  output logic                   beat_sent
);

  // Credit loop, counted in clock edges from a record's send to the next send on that credit:
  //   1 slice output register loads the record and spends the credit
  //   2 merge input register
  //   3 FIFO entry (the round-robin can pop it in the following cycle)
  //   4 pop, match_credit flop set
  //   5 slice credit input register
  //   6 slice credit counter, then the output register may load again on that credit
  // Six edges need MATCH_CREDITS >= 6 for one slice to send a record every cycle, and the
  // FIFO never holds more than the credits outstanding.

  // Input register
  logic [SLICES-1:0]      input_valid;
  logic [RECORD_BITS-1:0] input_record [SLICES];

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      input_valid <= '0;
    end else begin
      input_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_record <= match_record;
  end

  // Input FIFOs
  logic [SLICES-1:0]      head_valid_next;
  logic [RECORD_BITS-1:0] head_record [SLICES];
  logic [SLICES-1:0]      pop;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo
    logic [MATCH_CREDITS-1:0] write_select;
    logic [MATCH_CREDITS-1:0] read_select;
    logic [MATCH_CREDITS-1:0] entry_valid;
    logic [MATCH_CREDITS-1:0] entry_write;
    logic [MATCH_CREDITS-1:0] entry_read;
    logic [RECORD_BITS-1:0]   entry [MATCH_CREDITS];

    assign entry_write = input_valid[slice] ? write_select : '0;
    assign entry_read = pop[slice] ? read_select : '0;

    for (genvar index = 0; index < MATCH_CREDITS; index++) begin : g_entry
      logic                   entry_clk;
      logic [RECORD_BITS-1:0] entry_data;

      hje_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write[index]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= input_record[slice];
      end

      assign entry[index] = entry_data;
    end

    // One-hot pointers and entry flags
    logic [MATCH_CREDITS-1:0] read_select_next;
    logic [MATCH_CREDITS-1:0] entry_valid_next;

    assign read_select_next = pop[slice] ? {read_select[MATCH_CREDITS-2:0], read_select[MATCH_CREDITS-1]} : read_select;
    assign entry_valid_next = (entry_valid & ~entry_read) | entry_write;
    assign head_valid_next[slice] = |(entry_valid_next & read_select_next);

    always_ff @(posedge clk) begin
      if (reset_logic) begin
        write_select <= MATCH_CREDITS'(1);
      end else if (input_valid[slice]) begin
        write_select <= {write_select[MATCH_CREDITS-2:0], write_select[MATCH_CREDITS-1]};
      end
    end

    always_ff @(posedge clk) begin
      if (reset_logic) begin
        read_select <= MATCH_CREDITS'(1);
        entry_valid <= '0;
      end else begin
        read_select <= read_select_next;
        entry_valid <= entry_valid_next;
      end
    end

    // Head
    always_comb begin
      head_record[slice] = '0;
      for (int index = 0; index < MATCH_CREDITS; index++) begin
        if (read_select[index]) begin
          head_record[slice] = head_record[slice] | entry[index];
        end
      end
    end
  end

  // Round-robin over the heads
  // The selection is computed from the next state of the FIFOs and registered, so that the
  // wide record multiplexers start from flops.
  logic [SLICE_BITS-1:0] first_slice;
  logic [SLICE_BITS-1:0] first_slice_next;
  logic [SLICE_BITS-1:0] last_slice;
  logic [SLICE_BITS-1:0] last_slice_next;
  logic [SLICES-1:0]     select_first;
  logic [SLICES-1:0]     select_second;
  logic [SLICES-1:0]     select_first_next;
  logic [SLICES-1:0]     select_second_next;
  logic                  found_first;
  logic                  found_second;
  logic                  skid_valid;
  logic                  produce;

  assign found_first = |select_first;
  assign found_second = |select_second;
  assign produce = found_first && !skid_valid;
  assign pop = produce ? (select_first | select_second) : '0;
  assign first_slice_next = produce ? last_slice + 1'b1 : first_slice;

  always_comb begin
    logic taken_first;
    logic taken_second;
    select_first_next = '0;
    select_second_next = '0;
    last_slice_next = first_slice_next;
    taken_first = 1'b0;
    taken_second = 1'b0;
    for (int offset = 0; offset < SLICES; offset++) begin
      logic [SLICE_BITS-1:0] slice;
      slice = first_slice_next + SLICE_BITS'(offset);
      if (head_valid_next[slice] && !taken_first) begin
        select_first_next[slice] = 1'b1;
        taken_first = 1'b1;
        last_slice_next = slice;
      end else if (head_valid_next[slice] && !taken_second) begin
        select_second_next[slice] = 1'b1;
        taken_second = 1'b1;
        last_slice_next = slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      first_slice <= '0;
      last_slice <= '0;
      select_first <= '0;
      select_second <= '0;
    end else begin
      first_slice <= first_slice_next;
      last_slice <= last_slice_next;
      select_first <= select_first_next;
      select_second <= select_second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      match_credit <= '0;
    end else begin
      match_credit <= pop;
    end
  end

  // Beat assembly
  logic [RESULT_BITS-1:0] new_data;

  always_comb begin
    new_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (select_first[slice]) begin
        new_data[RECORD_BITS-1:0] = new_data[RECORD_BITS-1:0] | head_record[slice];
      end
      if (select_second[slice]) begin
        new_data[RESULT_BITS-1:RECORD_BITS] = new_data[RESULT_BITS-1:RECORD_BITS] | head_record[slice];
      end
    end
  end

  // Output register and skid register
  logic                   consumed;
  logic                   out_load;
  logic                   skid_load;
  logic                   out_clk;
  logic                   skid_clk;
  logic                   out_second;
  logic                   skid_second;
  logic [RESULT_BITS-1:0] out_data;
  logic [RESULT_BITS-1:0] skid_data;

  assign consumed = m_axis_res_tvalid && m_axis_res_tready;
  assign out_load = skid_valid ? m_axis_res_tready : (produce && (!m_axis_res_tvalid || m_axis_res_tready));
  assign skid_load = produce && m_axis_res_tvalid && !m_axis_res_tready;

  always_ff @(posedge clk) begin
    if (reset_port) begin
      m_axis_res_tvalid <= 1'b0;
    end else if (out_load) begin
      m_axis_res_tvalid <= 1'b1;
    end else if (consumed) begin
      m_axis_res_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (m_axis_res_tready) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      out_second <= 1'b0;
    end else if (out_load) begin
      out_second <= skid_valid ? skid_second : found_second;
    end else if (consumed) begin
      out_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      skid_second <= 1'b0;
    end else if (skid_load) begin
      skid_second <= found_second;
    end
  end

  hje_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  hje_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : new_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= new_data;
  end

  // Result port
  assign m_axis_res_tdata = out_data;
  assign m_axis_res_tkeep = {{24{out_second}}, {24{m_axis_res_tvalid}}};

  // Events
  assign beat_sent = consumed;
  assign records_sent = consumed ? {out_second, !out_second} : 2'd0;

endmodule
