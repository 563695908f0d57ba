// Next-level model

module l2c_tb_next
  import l2c_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           index,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [32:0]  miss_line,
  input  logic [1:0]   miss_sector,
  input  logic [3:0]   miss_entry,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [3:0]   fill_entry,
  output logic [2:0]   fill_beat,
  output logic [127:0] fill_data
);

  typedef struct {
    bit [32:0] line;
    bit [3:0] entry;
    bit [2:0] beat;
    bit [127:0] data;
    longint due;
  } beat_t;

  beat_t beats [$];
  int entry_beats [16];
  bit [32:0] entry_line [16];
  bit [38:0] held_miss;
  bit held;
  bit driving;
  bit [32:0] fill_line;
  int early_ready;

  initial begin
    miss_ready = 0;
    fill_valid = 0;
    fill_entry = 0;
    fill_beat = 0;
    fill_data = 0;
  end

  // Choose the next fill beat, or -1
  function automatic int choose();
    if (hold_fills[index]) begin
      if (fill_releases[index].size() == 0 || fill_releases[index][0].at_cycle > cycle + 1) return -1;
      foreach (beats[position])
        if (beats[position].line == fill_releases[index][0].line && beats[position].beat == fill_releases[index][0].beat) begin
          void'(fill_releases[index].pop_front());
          return position;
        end
      return -1;
    end else begin
      int ready [$];
      if (chance(STREAM_NEXT + index, fill_gap_percent)) return -1;

      // A held line's beats go only as released, every other beat when due
      if (line_held[index] && fill_releases[index].size() > 0 && fill_releases[index][0].at_cycle <= cycle + 1)
        foreach (beats[position])
          if (beats[position].line == fill_releases[index][0].line && beats[position].beat == fill_releases[index][0].beat) begin
            void'(fill_releases[index].pop_front());
            return position;
          end
      foreach (beats[position])
        if (beats[position].due <= cycle + 1 && !(line_held[index] && beats[position].line == held_line[index]))
          ready.push_back(position);
      if (ready.size() == 0) return -1;
      return ready[pick(STREAM_NEXT + index, 0, ready.size() - 1)];
    end
  endfunction

  always @(posedge clk) begin
    bit delivered;
    if (!rst_n) begin
      if (block_in_reset() && miss_valid !== 1'b0) fail($sformatf("next%0d_miss_valid is %b in reset", index, miss_valid));
      if (block_in_reset() && fill_ready !== 1'b0) fail($sformatf("next%0d_fill_ready is %b in reset", index, fill_ready));
      beats.delete();
      for (int entry = 0; entry < 16; entry++) entry_beats[entry] = 0;
      held = 0;
      driving = 0;
      early_ready = 0;
      next_pending[index] = 0;
      miss_ready <= 0;
      fill_valid <= 0;
      fill_entry <= 0;
      fill_beat <= 0;
      fill_data <= 0;
    end else begin
      if ($isunknown(miss_valid)) fail($sformatf("next%0d_miss_valid is unknown", index));
      if ($isunknown(fill_ready)) fail($sformatf("next%0d_fill_ready is unknown", index));
      if (open_cycle < 0 && miss_valid === 1'b1) fail($sformatf("next%0d miss before the set walk ended", index));
      if (open_cycle < 0 && fill_ready === 1'b1) early_ready++;
      if (early_ready > 3) fail($sformatf("next%0d_fill_ready high before the set walk ended", index));

      // A miss holds until it is taken
      if (held && (miss_valid !== 1'b1 || {miss_line, miss_sector, miss_entry} !== held_miss))
        fail($sformatf("next%0d miss changed or dropped before next%0d_miss_ready", index, index));
      held = miss_valid === 1'b1 && miss_ready !== 1'b1;
      held_miss = {miss_line, miss_sector, miss_entry};

      // Take a miss and read its sector now, so a miss that overtakes a write-back gets stale data
      if (miss_valid === 1'b1 && miss_ready === 1'b1) begin
        bit [34:0] key;
        key = {miss_line, miss_sector};
        if ($isunknown({miss_line, miss_sector, miss_entry})) fail($sformatf("next%0d miss with unknown fields", index));
        if (bank_of_line(miss_line) != index)
          fail($sformatf("next%0d miss for line %09h of bank %0d", index, miss_line, bank_of_line(miss_line)));
        if (miss_in_flight.exists(key))
          fail($sformatf("next%0d second miss for line %09h sector %0d while the first is unfilled", index, miss_line, miss_sector));
        if (entry_beats[miss_entry] > 0 && entry_line[miss_entry] != miss_line)
          fail($sformatf("next%0d entry %0d asks for line %09h while line %09h is unfilled", index, miss_entry,
                         miss_line, entry_line[miss_entry]));
        miss_in_flight[key] = 2;
        miss_total[key] = miss_total.exists(key) ? miss_total[key] + 1 : 1;
        entry_line[miss_entry] = miss_line;
        entry_beats[miss_entry] += 2;
        for (int half = 0; half < 2; half++) begin
          beat_t beat;
          beat.line = miss_line;
          beat.entry = miss_entry;
          beat.beat = {miss_sector, half[0]};
          beat.data = fault == "stale_fill" ? base_value({miss_line, beat.beat}) : next_value_seen({miss_line, beat.beat});
          beat.due = cycle + pick(STREAM_NEXT + index, fill_delay_min, fill_delay_max);
          beats.push_back(beat);
        end
        miss_count[index]++;
        last_progress = cycle;
      end

      // Deliver fill beats in any order
      delivered = driving && fill_ready === 1'b1;
      if (delivered) begin
        bit [34:0] key;
        key = {fill_line, fill_beat[2:1]};
        driving = 0;
        entry_beats[fill_entry]--;
        if (miss_in_flight.exists(key)) begin
          miss_in_flight[key]--;
          if (miss_in_flight[key] == 0) miss_in_flight.delete(key);
        end
        last_progress = cycle;
      end
      if (!driving) begin
        int position;
        position = choose();
        if (position >= 0) begin
          beat_t beat;
          beat = beats[position];
          beats.delete(position);
          fill_valid <= 1;
          fill_entry <= beat.entry;
          fill_beat <= beat.beat;
          fill_data <= beat.data;
          fill_line = beat.line;
          driving = 1;
        end else begin
          fill_valid <= 0;
          fill_entry <= 0;
          fill_beat <= 0;
          fill_data <= 0;
        end
      end
      miss_ready <= chance(STREAM_NEXT + index, miss_ready_percent);
      next_pending[index] = beats.size() + int'(driving);
      next_entries[index] = 0;
      for (int entry = 0; entry < 16; entry++)
        if (entry_beats[entry] > 0) next_entries[index]++;
    end
  end

endmodule
