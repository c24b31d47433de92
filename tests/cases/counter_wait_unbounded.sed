# a counter read is never refused, so it waits for a gap as long as the stream lasts
s/^\( *rd_fail <= \)requested && (rd_fail || .*);$/\11'b0;/
