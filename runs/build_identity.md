# Build identity run

Release 1.0's bitstreams carried no commit, so a loaded device or a copied
file could not be traced to its source. `syn/image.py` now packs the first
8 hex digits of the commit into the USERCODE (`ecppack --usercode`), and the
release stage `identity-V` reads it back with `ecpunpack -v` and records the
bitstream's SHA-256 with the commit.

`python3 release/run.py --only identity-b --jobs 2` ran in a fresh clone of
commit c162df5 with an empty build folder, on the locked shell, beside
other work (load about 30 on 15 cores). It took 28.9 minutes and passed all
four stages:

```
image: nextpnr finished in 1546 s
image: bitstream .../build/syn/b/seed1/image.bit, USERCODE 0xc162df58 from c162df5847bddba8e68ce6e95737035c238c3498
image: check_lock: PASS, the shell of b/seed1 matches the lock
identity: PASS, .../build/syn/b/seed1/image.bit USERCODE 0xc162df58, commit c162df5847bddba8e68ce6e95737035c238c3498, SHA-256 83a0019a9a1864ae6f4baef5447d2dc73e870e3eaeaf1a649dda1fbc34b9942c
```

| Figure | Release 1.0, B seed 1 | This run |
|---|---|---|
| nextpnr (s) | 1,242 | 1,546 |
| router1 (s) | not recorded | 656.91 |
| datapath, tx, rx0, rx1 (MHz) | 159.67, 141.96, 159.95, 170.85 | 159.67, 141.96, 159.95, 170.85 |
| link L, link R (MHz) | 163.16, 146.63 | 163.16, 146.63 |
| hold violations | 0 | 0 |
| USERCODE | 0x00000000 | 0xC162DF58 |

The placement gives the same clock figures as release 1.0, and the USERCODE
does not touch the fabric. The same configuration packed without
`--usercode` differs from the shipped file in 6 bytes (the USERCODE and the
CRC that follows it), and `ecpunpack` gives the same configuration from both.

The check failed as it should on the same bitstream with another commit
(`USERCODE 0xc162df58, expected 0x3d9d16e8`) and with a stamp that records
uncommitted changes. Only variant B seed 1 was built. The USERCODE has not
been read from a device over JTAG, because no board was used.
