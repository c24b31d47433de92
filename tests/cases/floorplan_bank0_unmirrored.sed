# bank 0 of pipeline 0 unmirrored, so that its pins face the west edge instead of the channel
s/^\(    - u_pipe0\.u_bank0\.u_ram fakeregfile_64x64 .*\) FN ;$/\1 N ;/
