# A power report without its Clock group line, so the clock record must
# fail to read the power of the clock network
/^Clock /d
