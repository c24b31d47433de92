# the abstract loses the pin adm0_valid
/^  PIN adm0_valid$/,/^  END adm0_valid$/d
