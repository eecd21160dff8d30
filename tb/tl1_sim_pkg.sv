package tl1_sim_pkg;

  // TAG ERROR INJECTION
  logic [27:0] tag_flip_mask = '0;        // XORed into every tag SRAM write while nonzero
  int unsigned tag_write_count = 0;       // tag SRAM writes seen by the models

  // SENSOR STIMULUS
  logic [5:0] sensor_droop = '0;
  bit         sensor_alarm = 1'b0;        // the model's alarm output after the last edge

  // BANK MONITORS
  int unsigned monitor_errors = 0;        // errors of the monitors bound to every bank

  // RANDOM START
  // With +start_seed=N every SRAM model starts from words drawn from N and its own instance path, so that a run
  // repeats from the same contents. Without it the models start as the simulator leaves them.
  bit              start_read = 0;
  bit              start_on = 0;
  int unsigned     start_seed = 0;
  bit              start_zero_check = 0;    // +start_expect_zero

  function automatic longint unsigned mix64(longint unsigned value);
    value += 64'h9e3779b97f4a7c15;
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  function automatic void read_start();
    if (start_read)
      return;
    start_read = 1;
    start_on = $value$plusargs("start_seed=%d", start_seed);
    start_zero_check = $test$plusargs("start_expect_zero");
    if (start_on)
      $display("random start: SRAM models filled from seed %0d", start_seed);
  endfunction

  // key of one model's words, 0 when the run has no start seed
  function automatic longint unsigned start_key(string path);
    longint unsigned key;
    read_start();
    if (!start_on)
      return 0;
    key = mix64(64'(start_seed));
    foreach (path[i])
      key = (key ^ 64'(path[i])) * 64'h100000001b3;
    return key | 1;
  endfunction

  function automatic logic [127:0] start_word(longint unsigned key, int row);
    return {mix64(key + 64'(2 * row)), mix64(key + 64'(2 * row + 1))};
  endfunction

  // Only the bad case of the random start sets this check: no reset clears an SRAM row.
  function automatic void check_unwritten(string path, int row, logic [127:0] data);
    if (data !== '0)
      $error("%s: row %0d read before its first write holds %h, expected 0", path, row, data);
  endfunction

  // SRAM ACCESSES
  // The memory models add every access to the record of their bank at the rising edge, and the
  // testbench reads and clears the records at the falling edge.
  typedef enum int {
    TAG_SRAM,
    DATA_SRAM,
    VICTIM_SRAM
  } sram_kind_t;

  typedef struct {
    int unsigned reads;
    int unsigned writes;
    int          read_row;
    int          read_row_other;          // a second row read at the same edge, else -1
    int          write_row;
    logic [127:0] write_data;
  } sram_record_t;

  sram_record_t sram_edge [4][3];
  int unsigned  sram_models [4];          // models found in each bank
  int unsigned  sram_lost = 0;            // models outside any bank

  function automatic int bank_of_path(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "3")
        return int'(path[i + 6]) - int'("0");
    return -1;
  endfunction

  function automatic int register_sram(string path);
    int bank = bank_of_path(path);
    if (bank < 0)
      sram_lost++;
    else
      sram_models[bank]++;
    return bank;
  endfunction

  function automatic void clear_sram_edge();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 3; k++) begin
        sram_edge[b][k].reads = 0;
        sram_edge[b][k].writes = 0;
        sram_edge[b][k].read_row = -1;
        sram_edge[b][k].read_row_other = -1;
        sram_edge[b][k].write_row = -1;
      end
  endfunction

  function automatic void note_sram(int bank, sram_kind_t kind, bit write, int row, logic [127:0] data);
    if (bank < 0)
      return;
    if (write) begin
      sram_edge[bank][kind].writes++;
      sram_edge[bank][kind].write_row = row;
      sram_edge[bank][kind].write_data = data;
    end else begin
      sram_edge[bank][kind].reads++;
      if (sram_edge[bank][kind].read_row < 0)
        sram_edge[bank][kind].read_row = row;
      else if (sram_edge[bank][kind].read_row != row)
        sram_edge[bank][kind].read_row_other = row;
    end
  endfunction

endpackage
