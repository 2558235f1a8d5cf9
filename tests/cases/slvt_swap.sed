# Every logic cell of the layout swapped to SLVT, which puts the SLVT share far over its limit.
/^ *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_L /{
  /\(SDF\|DFF\|ICG\|TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9]*_ASAP7_75t_L /!s/_ASAP7_75t_L /_ASAP7_75t_SL /
}
