c8fe903967dd93881d492760e67d2c228c6b97f10379e344f81502dd46b3aef3 dpe_quad
# Layout digest of the partition of release 1.0, written by flow/eco/layout_digest.py
# from the clean-checkout build of run record signoff-02 (27,898,807 shapes).
