u_acknowledge_sync.rst
u_acknowledge_sync.first
u_acknowledge_sync.out
acknowledge_sync
