module hrm_model_check;
  import hrm_model_pkg::*;

  hrm_model model;
  update_t updates [PIPES];
  bit rst_n;
  int pending_writes;
  bit [15:0] write_address [$];
  bit [31:0] write_data [$];
  int checks;
  int errors;

  function automatic void clear_inputs();
    for (int p = 0; p < PIPES; p++)
      updates[p] = '0;
    rst_n = 1;
  endfunction

  // one clock edge with the inputs and writes of the current cycle
  function automatic void step();
    model.step(rst_n, updates);
    while (write_address.size() > 0)
      model.write(write_address.pop_front(), write_data.pop_front(), 4'hF);
    clear_inputs();
    if (model.failed) begin
      $display("MODEL CHECK FAIL %s", model.failure);
      errors++;
      model.failed = 0;
    end
  endfunction

  function automatic void expect_value(string what, longint unsigned got, longint unsigned expected, int line);
    checks++;
    if (got != expected) begin
      $display("MODEL CHECK FAIL line %0d cycle %0d: %s is %0d, expected %0d", line, model.cycle, what, got, expected);
      errors++;
    end
  endfunction

  initial begin
    string path;
    string text;
    string command;
    int file;
    int line;
    int fields;
    int a, b, c, d, e;
    bit [63:0] counter_word;

    path = "tests/cases/model_cases.txt";
    if ($value$plusargs("cases=%s", path)) begin
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL CHECK FAIL cannot open %s", path);
      $fatal(1, "no cases");
    end
    model = new();
    clear_inputs();
    checks = 0;
    errors = 0;
    line = 0;
    while ($fgets(text, file) > 0) begin
      line++;
      command = "";
      fields = $sscanf(text, "%s", command);
      if (fields < 1 || command.substr(0, 0) == "#")
        continue;
      case (command)
        "start": begin
          model = new();
          clear_inputs();
          write_address.delete();
          write_data.delete();
        end
        "write": begin
          fields = $sscanf(text, "%s %h %h", command, a, b);
          if (fields != 3) begin
            $display("MODEL CHECK FAIL line %0d: cannot read %s", line, text);
            errors++;
          end
          write_address.push_back(16'(a));
          write_data.push_back(32'(b));
        end
        "update": begin
          fields = $sscanf(text, "%s %d %d %d %d %d", command, a, b, c, d, e);
          if (fields != 6) begin
            $display("MODEL CHECK FAIL line %0d: cannot read %s", line, text);
            errors++;
          end
          updates[a].valid = 1;
          updates[a].is_release = b[0];
          updates[a].port = 4'(c);
          updates[a].prio = 3'(d);
          updates[a].bytes = 14'(e);
        end
        "core_reset":
          rst_n = 0;
        "at": begin
          fields = $sscanf(text, "%s %d", command, a);
          if (fields != 2 || a < model.cycle) begin
            $display("MODEL CHECK FAIL line %0d: cannot go to cycle %0d from %0d", line, a, model.cycle);
            errors++;
          end
          while (model.cycle < a)
            step();
        end
        "admit": begin
          fields = $sscanf(text, "%s %d %d %d", command, a, b, c);
          expect_value("admit valid", model.adm_valid[a], 1, line);
          expect_value("admit", model.adm_admit[a], b, line);
          expect_value("admit pool", model.adm_pool[a], c, line);
        end
        "noadmit": begin
          fields = $sscanf(text, "%s %d", command, a);
          expect_value("admit valid", model.adm_valid[a], 0, line);
        end
        "pause": begin
          fields = $sscanf(text, "%s %d %d %h %h", command, a, b, c, d);
          expect_value("pause valid", model.pause_out[a].valid, 1, line);
          expect_value("pause port", model.pause_out[a].port, b, line);
          expect_value("pause xoff", model.pause_out[a].xoff, c, line);
          expect_value("pause quanta", model.pause_out[a].quanta, d, line);
        end
        "nopause": begin
          fields = $sscanf(text, "%s %d", command, a);
          expect_value("pause valid", model.pause_out[a].valid, 0, line);
        end
        "word": begin
          fields = $sscanf(text, "%s %d %d %d %d", command, a, b, c, d);
          counter_word = model.word[a];
          expect_value("min-guarantee usage", word_min(counter_word), b, line);
          expect_value("shared usage", word_shared(counter_word), c, line);
          expect_value("headroom usage", word_headroom(counter_word), d, line);
        end
        "errors": begin
          fields = $sscanf(text, "%s %h", command, a);
          expect_value("errors", model.errors, a, line);
        end
        default: begin
          $display("MODEL CHECK FAIL line %0d: unknown command %s", line, command);
          errors++;
        end
      endcase
    end
    $fclose(file);
    if (checks == 0) begin
      $display("MODEL CHECK FAIL no checks in %s", path);
      errors++;
    end
    if (errors > 0)
      $fatal(1, "MODEL CHECK FAIL %0d of %0d checks", errors, checks);
    $display("MODEL CHECK PASS %0d checks", checks);
    $finish;
  end

endmodule
