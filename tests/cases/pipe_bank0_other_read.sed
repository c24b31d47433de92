# deliberate test bug: bank 0 takes bank 1's read enable
/^hrm_sram u_bank0 (/,/^);/s/\.read_enable(bank0_read)/.read_enable(bank1_read)/
