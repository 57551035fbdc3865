"""Bit-exact reference model of cabac_top's engines.

The model codes syntax words into NAL units as the specification describes
(binarization, context selection, arithmetic coding, size projection,
restarts, header splice, emulation prevention) and plays the encoder
pipeline, so that every stream it writes is legal H.264.

    python3 -m model.cases tests/cases --traces DIR   # write the test cases (make cases)
    python3 -m model.decode_check tests/cases         # decode them with ffmpeg (make decode-check)
    python3 -m model.selftest                         # hand-worked checks (make model-test)
"""
