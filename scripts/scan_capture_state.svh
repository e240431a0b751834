// state access shared by the capture benches
  task automatic load_flops(input int row);
    `include "flops_load.vh"
  endtask

  task automatic read_flops;
    `include "flops_read.vh"
  endtask

  task automatic read_gates;
    `include "gates_read.vh"
  endtask

  task automatic init_memories;
    `include "memories_init.vh"
  endtask

  task automatic save_memories(input int pattern);
    file = $fopen($sformatf("%s/outputs_%0d.hex", work, pattern), "w");
    `include "memories_save.vh"
    $fclose(file);
  endtask

  task automatic load_memories(input int pattern);
    $readmemh($sformatf("%s/outputs_%0d.hex", work, pattern), outputs);
    `include "memories_load.vh"
  endtask
