s/^\(    - u_bank_1\.u_ram fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/
