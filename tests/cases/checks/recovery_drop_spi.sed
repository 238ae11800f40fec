# Bad input for the recovery and removal report: the SPI frame reset section is gone
/^register\tspi\t/d
/^source\tspi\t/d
