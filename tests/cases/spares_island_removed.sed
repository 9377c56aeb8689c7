# Delete island 003's cells and their pins on the nets
# The DEF reader fails on a net pin of a missing cell but only warns about a stale COMPONENTS count, so the pins go
# and the count stays.
/^COMPONENTS /,/^END COMPONENTS/{/^ *- spare_003_[a-z0-9]* /d}
/^NETS /,/^END NETS/s/ ( spare_003_[a-z0-9]* [A-Z0-9]* )//g
