# Move input A of island 005's first NAND from its tie net to the hwrite port net
/^NETS /,/^END NETS/{
  s/ ( spare_005_nand0 A )//
  s/^\( *- hwrite ( PIN hwrite )\)/\1 ( spare_005_nand0 A )/
}
