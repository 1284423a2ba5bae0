[tasks]
depth4
depth6
depth7

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
plugin -i slang
depth4: read_slang -G DEPTH=4 -G ORDER=1 --top mdm_async_fifo_check mdm_sync.sv mdm_async_fifo.sv mdm_async_fifo_check.sv
depth6: read_slang -G DEPTH=6 --top mdm_async_fifo_check mdm_sync.sv mdm_async_fifo.sv mdm_async_fifo_check.sv
depth7: read_slang -G DEPTH=7 --top mdm_async_fifo_check mdm_sync.sv mdm_async_fifo.sv mdm_async_fifo_check.sv
prep -top mdm_async_fifo_check

[files]
../rtl/mdm_sync.sv
../rtl/mdm_async_fifo.sv
mdm_async_fifo_check.sv
