[options]
mode prove
timeout @TIMEOUT@
depth @DEPTH@

[engines]
@ENGINE@

[script]
read_json paired.json
prep -top @TOP@

[files]
paired.json
