# Move input B of the NOR2 that the metal-only change uses for TRFC bit 8 (island 071) from the reset r to the hwrite
# port net
/^NETS /,/^END NETS/{
  s/ ( spare_071_nor0 B )//
  s/^\( *- hwrite ( PIN hwrite )\)/\1 ( spare_071_nor0 B )/
}
