// Included by the scan testbenches, each of which declares MAX_CYCLES and its pattern

  reg [8*1024-1:0] pattern_file;
  reg [8*1024-1:0] capture_file;
  integer capture;
  integer cycles;
  integer cycle;

  task open_files;
    begin
      if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
          || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
        $display("scan shift: +pattern, +capture and +cycles up to %0d are required", MAX_CYCLES);
        $finish(1);
      end
      $readmemb(pattern_file, pattern);
      capture = $fopen(capture_file, "w");
    end
  endtask
