# two register files more than the RTL has, so that the netlist no longer fits the frozen core at 53%
/^  fakeregfile_64x64 \\u_pipe2\.u_bank1\.u_ram  ($/i\
  fakeregfile_64x64 \\u_spare0.u_ram  (\
  );\
  fakeregfile_64x64 \\u_spare1.u_ram  (\
  );
