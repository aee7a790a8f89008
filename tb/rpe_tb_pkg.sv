`timescale 1ns/1ps

package rpe_tb_pkg;

  localparam int WORD_BITS = 260;         // widest entry: {3'b000, pool_last, pool_data}

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // RANDOM STREAMS
  // Every stall decision uses its own xorshift stream seeded from +seed, so the
  // bench does not depend on how the simulator seeds $urandom.

  function automatic int unsigned seed_stream(input int unsigned seed, input int unsigned salt);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + salt * 32'h85EB_CA6B + 32'h2545_F491;
    if (state == 0) state = 32'h1234_5679;
    return state;
  endfunction

  function automatic int unsigned step_stream(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit below_percent(input int unsigned state, input int percent);
    return (state % 100) < percent;
  endfunction

  // TEXT PARSING

  // Tab, line feed and carriage return are given by code because "\r" is not
  // an escape that every simulator knows.
  function automatic bit is_space(input byte character);
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  function automatic void split_words(input string line, ref string words[$]);
    int first;
    int stop;
    words.delete();
    first = -1;
    stop = line.len();
    for (int i = 0; i < line.len(); i++)
      if (line[i] == "#") begin
        stop = i;
        break;
      end
    for (int i = 0; i <= stop; i++) begin
      if (i == stop || is_space(line[i])) begin
        if (first >= 0) words.push_back(line.substr(first, i - 1));
        first = -1;
      end else if (first < 0) begin
        first = i;
      end
    end
  endfunction

  function automatic bit parse_number(input string text, input int base, output longint value);
    int first;
    int digit;
    value = 0;
    first = 0;
    if (base == 16 && text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) first = 2;
    if (text.len() <= first || text.len() - first > 15) return 0;
    for (int i = first; i < text.len(); i++) begin
      digit = hex_digit(text[i]);
      if (digit < 0 || digit >= base) return 0;
      value = value * base + digit;
    end
    return 1;
  endfunction

  // HEX FILES
  // The first entry is the count of the entries that follow. Blank lines and
  // // comments are skipped, anything else that is not a hex number fails the run.

  function automatic void read_hex(input string path, input int digits, ref logic [WORD_BITS-1:0] words[$]);
    int file;
    int line_number;
    int width;
    longint count;
    bit have_count;
    bit ended;
    string line;
    logic [WORD_BITS-1:0] value;

    words.delete();
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));

    line_number = 0;
    count = 0;
    have_count = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      value = '0;
      width = 0;
      ended = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "/" && i + 1 < line.len() && line[i+1] == "/") break;
        if (is_space(line[i])) begin
          ended = width != 0;
          continue;
        end
        if (ended || hex_digit(line[i]) < 0)
          fail($sformatf("%s line %0d: cannot parse '%s'", path, line_number, line.substr(0, line.len() - 2)));
        value = (value << 4) | WORD_BITS'(hex_digit(line[i]));
        width++;
      end
      if (width == 0) continue;

      if (!have_count) begin
        if (width > 15) fail($sformatf("%s line %0d: count too wide", path, line_number));
        count = longint'(value);
        have_count = 1;
      end else begin
        if (width > digits)
          fail($sformatf("%s line %0d: %0d digits where at most %0d fit", path, line_number, width, digits));
        words.push_back(value);
      end
    end
    $fclose(file);

    if (!have_count) fail($sformatf("%s has no count line", path));
    if (longint'(words.size()) != count)
      fail($sformatf("%s announces %0d entries and holds %0d", path, count, words.size()));
  endfunction

endpackage
