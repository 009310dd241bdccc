// Page builder for directed cases

  localparam int BUILT_PAGES = 32;

  // Pages of the built case, by column and page set
  bit [127:0] built_words [8][BUILT_PAGES][128];
  int built_length [8][BUILT_PAGES];
  int built_set_count = 0;
  int built_set_first [BUILT_PAGES + 1];
  bit built_set_last [BUILT_PAGES];

  // Value stream of the page being built
  bit [7:0] stream_bytes [2048];
  int stream_length = 0;

  // Runs that the specification lets cost a cycle, for the case's report
  int built_short_runs = 0;

  function automatic void stream_put_bits(int bit_offset, bit [31:0] value, int width);
    for (int b = 0; b < width; b++)
      stream_bytes[(bit_offset + b) / 8][(bit_offset + b) % 8] = value[b];
  endfunction

  function automatic void stream_put_byte(bit [7:0] value);
    stream_bytes[stream_length] = value;
    stream_length++;
  endfunction

  // Write a run header, sometimes in a longer LEB128 form than it needs
  function automatic void stream_put_header(int header);
    int size;
    size = header < 128 ? 1 : header < 16384 ? 2 : 3;
    if (size < 3 && chance(15))
      size = random_range(size + 1, 3);
    for (int i = 0; i < size; i++)
      stream_put_byte({i < size - 1 ? 1'b1 : 1'b0, 7'((header >> (7 * i)) & 127)});
  endfunction

  function automatic bit [31:0] random_value(int width);
    bit [31:0] value;
    value = random_word();
    if (chance(5))
      value = '1;
    else if (chance(3))
      value = '0;
    return width == 32 ? value : value & ((32'd1 << width) - 1);
  endfunction

  // Draw the dense values of a hybrid page as runs and encode them
  function automatic void encode_hybrid(int width, int dense_count, ref bit [31:0] dense [256]);
    int done;
    int value_size;
    value_size = (width + 7) / 8;
    done = 0;
    while (done < dense_count) begin
      int left;
      left = dense_count - done;
      if (chance(6)) begin
        // bit-packed run of no groups
        stream_put_header(1);
        built_short_runs++;
      end else if (chance(50)) begin
        int count;
        bit [31:0] value;
        bit [31:0] spare;
        count = chance(30) ? 1 : chance(30) ? 2 : random_range(3, 40);
        if (count > left && !chance(20))
          count = left;
        if (count == 1)
          built_short_runs++;
        value = random_value(width);
        spare = random_word();
        if (width < 32)
          value |= spare & ~((32'd1 << width) - 1);
        stream_put_header(count << 1);
        for (int i = 0; i < value_size; i++)
          stream_put_byte(value[8 * i +: 8]);
        for (int i = 0; i < count && done < dense_count; i++) begin
          dense[done] = width == 32 ? value : value & ((32'd1 << width) - 1);
          done++;
        end
      end else begin
        int groups;
        groups = random_range(1, 4);
        if (groups * 8 > left && !chance(20))
          groups = (left + 7) / 8;
        stream_put_header(groups << 1 | 1);
        for (int i = 0; i < groups * 8; i++) begin
          bit [31:0] value;
          value = random_value(width);
          stream_put_bits(8 * stream_length + i * width, value, width);
          if (done < dense_count) begin
            dense[done] = value;
            done++;
          end
        end
        stream_length += groups * width;
      end
    end
  endfunction

  // Build one page of column c from row first for count rows, and note its rows in the case
  function automatic void build_page(int c, int page_set, int first, int count, bit group_last);
    bit [31:0] config_word;
    int width;
    bit nullable;
    bit present [256];
    bit [31:0] dense [256];
    int dense_count;
    int bitmap_words;
    int value_bytes;
    int length;
    int style;
    int next;
    config_word = case_schema[c];
    width = int'(config_word[5:1]) + 1;
    nullable = config_word[7];

    // Nulls
    style = random_range(0, 9);
    dense_count = 0;
    for (int r = 0; r < count; r++) begin
      present[r] = !nullable || (style == 0 ? 1'b0 : style < 4 ? chance(80) : style < 7 ? 1'b1 : chance(30));
      if (present[r])
        dense_count++;
    end

    // Values
    stream_length = 0;
    for (int i = 0; i < 2048; i++)
      stream_bytes[i] = '0;
    if (config_word[6]) begin
      encode_hybrid(width, dense_count, dense);
    end else begin
      for (int i = 0; i < dense_count; i++) begin
        dense[i] = random_value(width);
        stream_put_bits(i * width, dense[i], width);
      end
      stream_length = (dense_count * width + 7) / 8;
    end
    value_bytes = stream_length + (chance(20) ? random_range(1, 40) : 0);
    for (int i = stream_length; i < value_bytes; i++)
      stream_bytes[i] = 8'(random_word());

    // Header, bitmap and value words
    bitmap_words = nullable ? (count + 127) / 128 : 0;
    length = 1 + bitmap_words + (value_bytes + 15) / 16;
    built_words[c][page_set][0] = {95'd0, group_last, 16'(value_bytes), 16'(count)};
    for (int w = 1; w <= bitmap_words; w++)
      built_words[c][page_set][w] = '0;
    for (int r = 0; r < count; r++)
      built_words[c][page_set][1 + r / 128][r % 128] = present[r];
    for (int k = 0; k < value_bytes; k++)
      built_words[c][page_set][1 + bitmap_words + k / 16][8 * (k % 16) +: 8] = stream_bytes[k];
    for (int w = 1 + bitmap_words + (value_bytes + 15) / 16; w < 128; w++)
      built_words[c][page_set][w] = {random_word(), random_word(), random_word(), random_word()};
    built_length[c][page_set] = length;
    if (length > 128)
      fail($sformatf("page builder: column %0d page at row %0d takes %0d words", c, first, length));

    // Expected rows
    next = 0;
    for (int r = 0; r < count; r++) begin
      case_rows[first + r][256 + c] = !present[r];
      case_rows[first + r][32 * c +: 32] = present[r] ? dense[next] : 32'd0;
      if (present[r])
        next++;
    end
  endfunction

  // Send the pages set by set, one beat of each column in turn. A page of set s starts only
  // once every page of the sets before s - 1 has ended, as the ordering rules require.
  function automatic void schedule_built();
    int page_set [8];
    int beat [8];
    int sets_done;
    int set_left [BUILT_PAGES];
    bit [7:0] enabled;
    case_beat_count = 0;
    for (int c = 0; c < 8; c++) begin
      enabled[c] = case_schema[c][0];
      page_set[c] = 0;
      beat[c] = 0;
    end
    for (int s = 0; s < built_set_count; s++)
      set_left[s] = $countones(enabled);
    sets_done = 0;
    while (sets_done < built_set_count) begin
      for (int c = 0; c < 8; c++) begin
        int s;
        int beats;
        s = page_set[c];
        if (!enabled[c] || s >= built_set_count || s > sets_done + 1 || chance(20))
          continue;
        beats = (built_length[c][s] + 1) / 2;
        case_beats[case_beat_count] = {beat[c] == beats - 1, 3'(c), built_words[c][s][2 * beat[c] + 1],
                                       built_words[c][s][2 * beat[c]]};
        case_beat_count++;
        beat[c]++;
        if (beat[c] == beats) begin
          beat[c] = 0;
          page_set[c]++;
          set_left[s]--;
        end
      end
      while (sets_done < built_set_count && set_left[sets_done] == 0)
        sets_done++;
    end
  endfunction

  // Build a case for the schema in case_schema: one or two row groups, cut into page sets
  // at the same rows in every column
  task automatic build_case(string name, int rows_low, int rows_high);
    int groups;
    int row;
    int pages;
    case_name = name;
    built_short_runs = 0;
    built_set_count = 0;
    groups = random_range(1, 2);
    row = 0;
    for (int g = 0; g < groups; g++) begin
      int size;
      int end_row;
      size = random_range(rows_low, rows_high);
      end_row = row + size;
      while (row < end_row && built_set_count < BUILT_PAGES) begin
        int count;
        count = chance(15) ? 1 : random_range(8, 120);
        if (count > end_row - row || built_set_count == (g + 1) * BUILT_PAGES / 2 - 1)
          count = end_row - row;
        built_set_first[built_set_count] = row;
        built_set_last[built_set_count] = row + count == end_row;
        built_set_count++;
        row += count;
      end
    end
    built_set_first[built_set_count] = row;
    case_row_count = row;

    // Rows start with every column disabled, which reads as null with data 0
    for (int r = 0; r < case_row_count; r++)
      case_rows[r] = {3'd0, 1'b0, 8'hFF, 256'd0};
    for (int s = 0; s < built_set_count; s++)
      case_rows[built_set_first[s + 1] - 1][264] = built_set_last[s];

    pages = 0;
    for (int c = 0; c < 8; c++)
      if (case_schema[c][0])
        for (int s = 0; s < built_set_count; s++) begin
          build_page(c, s, built_set_first[s], built_set_first[s + 1] - built_set_first[s], built_set_last[s]);
          pages++;
        end
    schedule_built();
    case_counts[0] = case_beat_count;
    case_counts[1] = case_row_count;
    case_counts[2] = pages;
    case_counts[3] = 0;
    case_counts[4] = 0;
    case_counts[5] = 0;
  endtask

  // Build a case of one page of column c, with its value stream stretched over three words
  // or more, so that the page takes at least two beats
  task automatic build_single_page(string name, int c, int rows);
    int bitmap_words;
    case_name = name;
    built_set_count = 1;
    built_set_first[0] = 0;
    built_set_first[1] = rows;
    built_set_last[0] = 1'b1;
    case_row_count = rows;
    for (int r = 0; r < rows; r++)
      case_rows[r] = {3'd0, r == rows - 1, 8'hFF, 256'd0};
    build_page(c, 0, 0, rows, 1'b1);
    bitmap_words = case_schema[c][7] ? (rows + 127) / 128 : 0;
    if (built_words[c][0][0][31:16] < 16'd33)
      built_words[c][0][0][31:16] = 16'd33;
    built_length[c][0] = 1 + bitmap_words + (int'(built_words[c][0][0][31:16]) + 15) / 16;
    schedule_built();
    case_counts[0] = case_beat_count;
    case_counts[1] = case_row_count;
    case_counts[2] = 1;
    case_counts[3] = 0;
    case_counts[4] = 0;
    case_counts[5] = 0;
  endtask

  // Build a page of column c that is not nullable, in one bit-packed run when the column is
  // hybrid, so that its run is long and every value costs a cycle at most
  function automatic void build_packed_page(int c, int page_set, int first, int count, bit group_last);
    bit [31:0] config_word;
    int width;
    int offset;
    int value_bytes;
    int length;
    config_word = case_schema[c];
    width = int'(config_word[5:1]) + 1;
    stream_length = 0;
    for (int i = 0; i < 2048; i++)
      stream_bytes[i] = '0;
    offset = 0;
    if (config_word[6]) begin
      stream_put_byte(8'(((count + 7) / 8) << 1 | 1));
      offset = 8;
    end
    for (int r = 0; r < count; r++) begin
      bit [31:0] value;
      value = random_value(width);
      stream_put_bits(offset + r * width, value, width);
      case_rows[first + r][256 + c] = 1'b0;
      case_rows[first + r][32 * c +: 32] = value;
    end
    value_bytes = config_word[6] ? 1 + width * ((count + 7) / 8) : (count * width + 7) / 8;
    length = 1 + (value_bytes + 15) / 16;
    built_words[c][page_set][0] = {95'd0, group_last, 16'(value_bytes), 16'(count)};
    for (int k = 0; k < value_bytes; k++)
      built_words[c][page_set][1 + k / 16][8 * (k % 16) +: 8] = stream_bytes[k];
    for (int w = 1 + (value_bytes + 15) / 16; w < 128; w++)
      built_words[c][page_set][w] = {random_word(), random_word(), random_word(), random_word()};
    built_length[c][page_set] = length;
  endfunction

  // Build a hybrid page of column c that is not nullable: bit-packed runs of 16 values, with an
  // RLE run of one value after every singles_after values when singles_after is not 0. Returns
  // the number of one-value runs.
  function automatic int build_run_page(int c, int first, int count, int singles_after, int value_bytes);
    bit [31:0] config_word;
    int width;
    int done;
    int singles;
    int length;
    config_word = case_schema[c];
    width = int'(config_word[5:1]) + 1;
    stream_length = 0;
    for (int i = 0; i < 2048; i++)
      stream_bytes[i] = '0;
    done = 0;
    singles = 0;
    while (done < count) begin
      if (singles_after > 0 && done > 0 && done % (singles_after + 1) == singles_after && count - done > 16) begin
        bit [31:0] value;
        value = random_value(width);
        stream_put_byte(8'd2);
        for (int i = 0; i < (width + 7) / 8; i++)
          stream_put_byte(value[8 * i +: 8]);
        case_rows[first + done][32 * c +: 32] = value;
        done++;
        singles++;
      end else begin
        int values;
        values = count - done < 24 ? count - done : 16;
        stream_put_byte(8'(((values + 7) / 8) << 1 | 1));
        for (int i = 0; i < 8 * ((values + 7) / 8); i++) begin
          bit [31:0] value;
          value = random_value(width);
          stream_put_bits(8 * stream_length + i * width, value, width);
          if (i < values)
            case_rows[first + done + i][32 * c +: 32] = value;
        end
        stream_length += width * ((values + 7) / 8);
        done += values;
      end
    end
    for (int r = 0; r < count; r++)
      case_rows[first + r][256 + c] = 1'b0;
    if (value_bytes < stream_length)
      value_bytes = stream_length;
    length = 1 + (value_bytes + 15) / 16;
    built_words[c][0][0] = {95'd0, 1'b1, 16'(value_bytes), 16'(count)};
    for (int k = 0; k < value_bytes; k++)
      built_words[c][0][1 + k / 16][8 * (k % 16) +: 8] = k < stream_length ? stream_bytes[k] : 8'(random_word());
    built_length[c][0] = length;
    return singles;
  endfunction
