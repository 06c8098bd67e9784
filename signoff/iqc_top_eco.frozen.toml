# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO stage's lists; do not edit.
[frozen]
start = "build/iqc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch sweeps the released gates that fed only the changed registers' old cones; its new registers and the spare flops are new clock tree sinks"
except = [
  # gates swept by the patch, 1456
  "_29017_",
  "_29020_",
  "_29024_",
  "_29025_",
  "_31795_",
  "_31796_",
  "_31805_",
  "_31811_",
  "_31814_",
  "_31815_",
  "_31816_",
  "_31819_",
  "_31822_",
  "_31823_",
  "_31824_",
  "_31825_",
  "_31826_",
  "_31827_",
  "_31829_",
  "_31830_",
  "_31831_",
  "_31832_",
  "_31833_",
  "_31849_",
  "_31850_",
  "_31852_",
  "_31854_",
  "_31855_",
  "_31863_",
  "_31907_",
  "_31909_",
  "_31944_",
  "_31951_",
  "_31953_",
  "_31954_",
  "_31958_",
  "_31966_",
  "_32004_",
  "_32009_",
  "_32010_",
  "_32016_",
  "_32017_",
  "_32018_",
  "_32021_",
  "_32022_",
  "_32024_",
  "_32025_",
  "_32029_",
  "_32032_",
  "_32033_",
  "_32034_",
  "_32035_",
  "_32038_",
  "_32041_",
  "_32042_",
  "_32043_",
  "_32054_",
  "_32055_",
  "_32059_",
  "_32061_",
  "_32062_",
  "_32063_",
  "_32066_",
  "_32067_",
  "_32068_",
  "_32071_",
  "_32074_",
  "_32075_",
  "_32076_",
  "_32077_",
  "_32080_",
  "_32083_",
  "_32084_",
  "_32085_",
  "_32086_",
  "_32087_",
  "_32088_",
  "_32089_",
  "_32094_",
  "_32095_",
  "_32097_",
  "_32098_",
  "_32100_",
  "_32101_",
  "_32103_",
  "_32104_",
  "_32105_",
  "_32106_",
  "_32111_",
  "_32112_",
  "_32113_",
  "_32114_",
  "_32115_",
  "_32116_",
  "_32117_",
  "_32119_",
  "_32120_",
  "_32121_",
  "_32126_",
  "_32127_",
  "_32129_",
  "_32130_",
  "_32131_",
  "_32133_",
  "_32136_",
  "_32139_",
  "_32140_",
  "_32141_",
  "_32142_",
  "_32145_",
  "_32146_",
  "_32147_",
  "_32148_",
  "_32149_",
  "_32150_",
  "_32151_",
  "_32152_",
  "_32153_",
  "_32160_",
  "_32161_",
  "_32162_",
  "_32163_",
  "_32164_",
  "_32165_",
  "_32166_",
  "_32167_",
  "_32168_",
  "_32171_",
  "_32172_",
  "_32173_",
  "_32174_",
  "_32175_",
  "_32176_",
  "_32177_",
  "_32178_",
  "_32179_",
  "_32180_",
  "_32181_",
  "_32182_",
  "_32183_",
  "_32184_",
  "_32185_",
  "_32186_",
  "_32188_",
  "_32189_",
  "_32194_",
  "_32195_",
  "_32196_",
  "_32197_",
  "_32198_",
  "_32199_",
  "_32200_",
  "_32201_",
  "_32202_",
  "_32204_",
  "_32205_",
  "_32208_",
  "_32209_",
  "_32210_",
  "_32211_",
  "_32212_",
  "_32215_",
  "_32218_",
  "_32219_",
  "_32220_",
  "_32221_",
  "_32222_",
  "_32223_",
  "_32224_",
  "_32225_",
  "_32226_",
  "_32231_",
  "_32232_",
  "_32233_",
  "_32234_",
  "_32235_",
  "_32236_",
  "_32237_",
  "_32239_",
  "_32240_",
  "_32242_",
  "_32243_",
  "_32245_",
  "_32246_",
  "_32251_",
  "_32252_",
  "_32253_",
  "_32254_",
  "_32255_",
  "_32256_",
  "_32257_",
  "_32258_",
  "_32259_",
  "_32260_",
  "_32261_",
  "_32262_",
  "_32263_",
  "_32266_",
  "_32269_",
  "_32270_",
  "_32271_",
  "_32274_",
  "_32275_",
  "_32276_",
  "_32277_",
  "_32278_",
  "_32279_",
  "_32281_",
  "_32282_",
  "_32284_",
  "_32285_",
  "_32287_",
  "_32288_",
  "_32289_",
  "_32290_",
  "_32291_",
  "_32292_",
  "_32293_",
  "_32296_",
  "_32297_",
  "_32298_",
  "_32299_",
  "_32300_",
  "_32301_",
  "_32303_",
  "_32304_",
  "_32306_",
  "_32307_",
  "_32308_",
  "_32309_",
  "_32310_",
  "_32311_",
  "_32312_",
  "_32313_",
  "_32314_",
  "_32316_",
  "_32322_",
  "_32326_",
  "_32330_",
  "_32334_",
  "_32338_",
  "_32339_",
  "_32340_",
  "_32341_",
  "_32342_",
  "_32343_",
  "_32344_",
  "_32345_",
  "_32346_",
  "_32347_",
  "_32348_",
  "_32349_",
  "_32351_",
  "_32352_",
  "_32354_",
  "_32355_",
  "_32356_",
  "_32357_",
  "_32358_",
  "_32359_",
  "_32360_",
  "_32361_",
  "_32362_",
  "_32363_",
  "_32364_",
  "_32367_",
  "_32369_",
  "_32370_",
  "_32371_",
  "_32372_",
  "_32373_",
  "_32374_",
  "_32375_",
  "_32377_",
  "_32378_",
  "_32379_",
  "_32380_",
  "_32381_",
  "_32382_",
  "_32383_",
  "_32384_",
  "_32385_",
  "_32386_",
  "_32388_",
  "_32389_",
  "_32390_",
  "_32391_",
  "_32392_",
  "_32393_",
  "_32394_",
  "_32395_",
  "_32396_",
  "_32397_",
  "_32398_",
  "_32399_",
  "_32400_",
  "_32401_",
  "_32402_",
  "_32403_",
  "_32404_",
  "_32406_",
  "_32407_",
  "_32408_",
  "_32410_",
  "_32411_",
  "_32412_",
  "_32413_",
  "_32416_",
  "_32417_",
  "_32418_",
  "_32419_",
  "_32421_",
  "_32422_",
  "_32423_",
  "_32424_",
  "_32425_",
  "_32426_",
  "_32428_",
  "_32429_",
  "_32430_",
  "_32431_",
  "_32432_",
  "_32433_",
  "_32434_",
  "_32435_",
  "_32436_",
  "_32438_",
  "_32439_",
  "_32440_",
  "_32441_",
  "_32445_",
  "_32446_",
  "_32447_",
  "_32448_",
  "_32449_",
  "_32451_",
  "_32452_",
  "_32453_",
  "_32454_",
  "_32457_",
  "_32458_",
  "_32459_",
  "_32460_",
  "_32462_",
  "_32463_",
  "_32464_",
  "_32465_",
  "_32467_",
  "_32468_",
  "_32469_",
  "_32470_",
  "_32471_",
  "_32472_",
  "_32473_",
  "_32474_",
  "_32475_",
  "_32476_",
  "_32477_",
  "_32478_",
  "_32479_",
  "_32480_",
  "_32481_",
  "_32482_",
  "_32484_",
  "_32485_",
  "_32486_",
  "_32487_",
  "_32489_",
  "_32490_",
  "_32491_",
  "_32492_",
  "_32493_",
  "_32496_",
  "_32497_",
  "_32498_",
  "_32501_",
  "_32502_",
  "_32503_",
  "_32504_",
  "_32505_",
  "_32506_",
  "_32507_",
  "_32508_",
  "_32509_",
  "_32511_",
  "_32512_",
  "_32513_",
  "_32514_",
  "_32515_",
  "_32517_",
  "_32518_",
  "_32519_",
  "_32520_",
  "_47307_",
  "_47308_",
  "_47309_",
  "_47310_",
  "_47311_",
  "_47312_",
  "_47313_",
  "_47314_",
  "_47315_",
  "_47316_",
  "_47317_",
  "_47893_",
  "_47894_",
  "_47895_",
  "load_slew23225",
  "load_slew23226",
  "load_slew23229",
  "load_slew23342",
  "load_slew23343",
  "load_slew23344",
  "load_slew23346",
  "load_slew23348",
  "load_slew23350",
  "load_slew23363",
  "load_slew23366",
  "load_slew23370",
  "load_slew23371",
  "load_slew23372",
  "load_slew23375",
  "load_slew23376",
  "load_slew23378",
  "load_slew23383",
  "load_slew23384",
  "load_slew23427",
  "load_slew23428",
  "load_slew23431",
  "load_slew23436",
  "load_slew23437",
  "load_slew23438",
  "load_slew23446",
  "load_slew23447",
  "load_slew23454",
  "load_slew23456",
  "load_slew23457",
  "load_slew23463",
  "load_slew23469",
  "load_slew23471",
  "load_slew23473",
  "load_slew23481",
  "load_slew23483",
  "load_slew23484",
  "load_slew23487",
  "load_slew23489",
  "load_slew23490",
  "load_slew23491",
  "load_slew23494",
  "load_slew23504",
  "load_slew23505",
  "load_slew23506",
  "load_slew23509",
  "load_slew23511",
  "load_slew23514",
  "load_slew23515",
  "load_slew23516",
  "load_slew23517",
  "load_slew23521",
  "load_slew23522",
  "load_slew23523",
  "load_slew23526",
  "load_slew23528",
  "load_slew23531",
  "load_slew23566",
  "load_slew23593",
  "load_slew23605",
  "load_slew23606",
  "load_slew23616",
  "load_slew23617",
  "load_slew23620",
  "load_slew23622",
  "load_slew23623",
  "load_slew23633",
  "load_slew23635",
  "load_slew23644",
  "load_slew23645",
  "load_slew23650",
  "load_slew23652",
  "load_slew23655",
  "load_slew23712",
  "load_slew23719",
  "load_slew23721",
  "load_slew23723",
  "load_slew23731",
  "load_slew23732",
  "load_slew23735",
  "load_slew23736",
  "load_slew23746",
  "load_slew23747",
  "load_slew23750",
  "load_slew23759",
  "load_slew23760",
  "load_slew23761",
  "load_slew23763",
  "load_slew23804",
  "load_slew23808",
  "load_slew23810",
  "load_slew23811",
  "load_slew23812",
  "load_slew23830",
  "load_slew23831",
  "load_slew23833",
  "load_slew23836",
  "load_slew23882",
  "load_slew23884",
  "load_slew23885",
  "load_slew23886",
  "load_slew23905",
  "load_slew23911",
  "load_slew23992",
  "load_slew23993",
  "load_slew23995",
  "load_slew24002",
  "load_slew24060",
  "load_slew24062",
  "load_slew24064",
  "load_slew24194",
  "load_slew24196",
  "load_slew24206",
  "load_slew24220",
  "load_slew24221",
  "load_slew24329",
  "load_slew24376",
  "load_slew24458",
  "load_slew24459",
  "load_slew24468",
  "load_slew24469",
  "load_slew24471",
  "load_slew24472",
  "load_slew24490",
  "load_slew24491",
  "load_slew24493",
  "load_slew24495",
  "load_slew24497",
  "load_slew24525",
  "load_slew24527",
  "load_slew24530",
  "load_slew24531",
  "load_slew24533",
  "load_slew24582",
  "load_slew24585",
  "load_slew24586",
  "load_slew24589",
  "load_slew34739",
  "load_slew34741",
  "load_slew34742",
  "load_slew34743",
  "load_slew34745",
  "load_slew34746",
  "load_slew34747",
  "load_slew35419",
  "load_slew35421",
  "load_slew35440",
  "load_slew35456",
  "load_slew35473",
  "load_slew35474",
  "load_slew35572",
  "load_slew35578",
  "load_slew35600",
  "load_slew35633",
  "load_slew35645",
  "load_slew35677",
  "load_slew35735",
  "load_slew35736",
  "load_slew35737",
  "load_slew35739",
  "load_slew35740",
  "load_slew35742",
  "load_slew35743",
  "load_slew35744",
  "load_slew35747",
  "load_slew35748",
  "load_slew35751",
  "load_slew35753",
  "load_slew35832",
  "load_slew36145",
  "load_slew36205",
  "load_slew36207",
  "load_slew36208",
  "load_slew36244",
  "load_slew36247",
  "load_slew36248",
  "load_slew36249",
  "load_slew36250",
  "load_slew36299",
  "load_slew36312",
  "load_slew36313",
  "load_slew36324",
  "load_slew36330",
  "load_slew36357",
  "load_slew36373",
  "load_slew36400",
  "load_slew36404",
  "load_slew36408",
  "load_slew36409",
  "load_slew36419",
  "load_slew36420",
  "load_slew36499",
  "load_slew36714",
  "load_slew36717",
  "load_slew36719",
  "load_slew36748",
  "load_slew36749",
  "load_slew36750",
  "load_slew36757",
  "load_slew36785",
  "load_slew36789",
  "load_slew36790",
  "load_slew36791",
  "load_slew36792",
  "load_slew36795",
  "load_slew36798",
  "load_slew36800",
  "load_slew36803",
  "load_slew36804",
  "load_slew36805",
  "load_slew36808",
  "load_slew36810",
  "load_slew36824",
  "load_slew36846",
  "load_slew36851",
  "load_slew36861",
  "load_slew36863",
  "load_slew36864",
  "load_slew36865",
  "load_slew36873",
  "load_slew36877",
  "load_slew36878",
  "load_slew36883",
  "load_slew36885",
  "load_slew36889",
  "load_slew36893",
  "load_slew36897",
  "load_slew36901",
  "load_slew36908",
  "load_slew36909",
  "load_slew36911",
  "load_slew36918",
  "load_slew36919",
  "load_slew36958",
  "load_slew36976",
  "load_slew36978",
  "load_slew36980",
  "load_slew37191",
  "load_slew37198",
  "load_slew37199",
  "load_slew37241",
  "load_slew37273",
  "load_slew37279",
  "load_slew37282",
  "load_slew37283",
  "load_slew37285",
  "load_slew37287",
  "load_slew37288",
  "load_slew37290",
  "load_slew37292",
  "load_slew37321",
  "load_slew37324",
  "load_slew37326",
  "load_slew37327",
  "load_slew37328",
  "load_slew37329",
  "load_slew37339",
  "load_slew37342",
  "load_slew37343",
  "load_slew37351",
  "load_slew37352",
  "load_slew37363",
  "load_slew37375",
  "load_slew37384",
  "load_slew37396",
  "load_slew37411",
  "load_slew37412",
  "load_slew37423",
  "load_slew37464",
  "load_slew37465",
  "load_slew37545",
  "load_slew37568",
  "load_slew37575",
  "load_slew37576",
  "load_slew37595",
  "load_slew37628",
  "load_slew37635",
  "load_slew37646",
  "load_slew37648",
  "load_slew37649",
  "load_slew37658",
  "load_slew37659",
  "load_slew37660",
  "load_slew37661",
  "load_slew37663",
  "load_slew37664",
  "load_slew37667",
  "load_slew37670",
  "load_slew37673",
  "load_slew37677",
  "load_slew37683",
  "load_slew37688",
  "load_slew37689",
  "load_slew37690",
  "load_slew37695",
  "load_slew37699",
  "load_slew37731",
  "load_slew37732",
  "load_slew37733",
  "load_slew37735",
  "load_slew37736",
  "load_slew37737",
  "load_slew37739",
  "load_slew37854",
  "load_slew37874",
  "load_slew37875",
  "load_slew37876",
  "load_slew37910",
  "load_slew37930",
  "load_slew37933",
  "load_slew37938",
  "load_slew37939",
  "load_slew37960",
  "load_slew38075",
  "load_slew38113",
  "load_slew38115",
  "load_slew38152",
  "load_slew38195",
  "load_slew38200",
  "load_slew38209",
  "load_slew38278",
  "load_slew38279",
  "load_slew38280",
  "load_slew38311",
  "load_slew38319",
  "load_slew38320",
  "load_slew38327",
  "load_slew38328",
  "load_slew38400",
  "load_slew38402",
  "load_slew38404",
  "load_slew38459",
  "load_slew38460",
  "load_slew38461",
  "load_slew38481",
  "load_slew38547",
  "load_slew38587",
  "load_slew38600",
  "load_slew38601",
  "load_slew38602",
  "load_slew38603",
  "load_slew38604",
  "load_slew38634",
  "load_slew38638",
  "load_slew38692",
  "load_slew38734",
  "load_slew38736",
  "load_slew38737",
  "load_slew38744",
  "load_slew38746",
  "load_slew38747",
  "load_slew38749",
  "load_slew38849",
  "load_slew38851",
  "load_slew38957",
  "load_slew38973",
  "load_slew39006",
  "load_slew39412",
  "load_slew39461",
  "load_slew39477",
  "load_slew39493",
  "load_slew39498",
  "load_slew39517",
  "load_slew39531",
  "load_slew39532",
  "load_slew39538",
  "load_slew39557",
  "load_slew39559",
  "load_slew39569",
  "load_slew39579",
  "load_slew39598",
  "load_slew39729",
  "load_slew39755",
  "load_slew39782",
  "load_slew39786",
  "load_slew39813",
  "load_slew39881",
  "load_slew39947",
  "load_slew39950",
  "load_slew39951",
  "load_slew39957",
  "load_slew39990",
  "load_slew40081",
  "max_length23351",
  "max_length23353",
  "max_length23355",
  "max_length23433",
  "max_length24047",
  "max_length24048",
  "max_length24050",
  "max_length24074",
  "max_length24258",
  "max_length24259",
  "max_length24462",
  "max_length35413",
  "max_length35420",
  "max_length35422",
  "max_length35427",
  "max_length35455",
  "max_length35459",
  "max_length35461",
  "max_length35462",
  "max_length35466",
  "max_length35467",
  "max_length35468",
  "max_length35469",
  "max_length35470",
  "max_length35566",
  "max_length35569",
  "max_length35571",
  "max_length35582",
  "max_length35629",
  "max_length35636",
  "max_length35646",
  "max_length35831",
  "max_length36141",
  "max_length36143",
  "max_length36144",
  "max_length36203",
  "max_length36246",
  "max_length36311",
  "max_length36314",
  "max_length36326",
  "max_length36342",
  "max_length36354",
  "max_length36356",
  "max_length36402",
  "max_length36716",
  "max_length36718",
  "max_length36759",
  "max_length36760",
  "max_length36793",
  "max_length36807",
  "max_length36875",
  "max_length36876",
  "max_length36882",
  "max_length36896",
  "max_length36904",
  "max_length36982",
  "max_length37193",
  "max_length37195",
  "max_length37319",
  "max_length37349",
  "max_length37356",
  "max_length37377",
  "max_length37531",
  "max_length37548",
  "max_length37585",
  "max_length37625",
  "max_length37669",
  "max_length37685",
  "max_length37691",
  "max_length37768",
  "max_length37779",
  "max_length37781",
  "max_length37851",
  "max_length37865",
  "max_length37866",
  "max_length37896",
  "max_length37899",
  "max_length37912",
  "max_length37932",
  "max_length37948",
  "max_length37971",
  "max_length37980",
  "max_length38002",
  "max_length38017",
  "max_length38018",
  "max_length38057",
  "max_length38058",
  "max_length38065",
  "max_length38083",
  "max_length38100",
  "max_length38121",
  "max_length38373",
  "max_length38374",
  "max_length38375",
  "max_length38393",
  "max_length38454",
  "max_length38541",
  "max_length38599",
  "max_length38605",
  "max_length38612",
  "max_length38640",
  "max_length38719",
  "max_length38721",
  "max_length38738",
  "max_length38750",
  "max_length38800",
  "max_length38816",
  "max_length38840",
  "max_length38853",
  "max_length38876",
  "max_length38877",
  "max_length38885",
  "max_length38959",
  "max_length38990",
  "max_length38993",
  "max_length39027",
  "max_length39094",
  "max_length39269",
  "max_length39396",
  "rebuffer1010",
  "rebuffer1014",
  "rebuffer1021",
  "rebuffer10356",
  "rebuffer10363",
  "rebuffer10366",
  "rebuffer10368",
  "rebuffer10381",
  "rebuffer10384",
  "rebuffer10392",
  "rebuffer10393",
  "rebuffer10395",
  "rebuffer10419",
  "rebuffer10420",
  "rebuffer10421",
  "rebuffer10911",
  "rebuffer10914",
  "rebuffer10918",
  "rebuffer10932",
  "rebuffer10957",
  "rebuffer10976",
  "rebuffer10995",
  "rebuffer11004",
  "rebuffer11042",
  "rebuffer11045",
  "rebuffer11051",
  "rebuffer11540",
  "rebuffer11541",
  "rebuffer11672",
  "rebuffer12598",
  "rebuffer12723",
  "rebuffer14647",
  "rebuffer14649",
  "rebuffer14650",
  "rebuffer14651",
  "rebuffer14652",
  "rebuffer14677",
  "rebuffer14679",
  "rebuffer14683",
  "rebuffer14685",
  "rebuffer14697",
  "rebuffer14699",
  "rebuffer14711",
  "rebuffer14718",
  "rebuffer14722",
  "rebuffer14735",
  "rebuffer14742",
  "rebuffer14770",
  "rebuffer14772",
  "rebuffer14780",
  "rebuffer14789",
  "rebuffer14791",
  "rebuffer14792",
  "rebuffer14801",
  "rebuffer15907",
  "rebuffer15908",
  "rebuffer16323",
  "rebuffer16690",
  "rebuffer16953",
  "rebuffer17103",
  "rebuffer17104",
  "rebuffer17143",
  "rebuffer17145",
  "rebuffer17161",
  "rebuffer17576",
  "rebuffer17577",
  "rebuffer17584",
  "rebuffer17585",
  "rebuffer17646",
  "rebuffer17658",
  "rebuffer18035",
  "rebuffer18038",
  "rebuffer18043",
  "rebuffer18045",
  "rebuffer18049",
  "rebuffer18052",
  "rebuffer18059",
  "rebuffer18062",
  "rebuffer18063",
  "rebuffer18064",
  "rebuffer18065",
  "rebuffer18066",
  "rebuffer18067",
  "rebuffer18069",
  "rebuffer18075",
  "rebuffer18078",
  "rebuffer18080",
  "rebuffer18081",
  "rebuffer18086",
  "rebuffer18110",
  "rebuffer18115",
  "rebuffer18119",
  "rebuffer18123",
  "rebuffer18125",
  "rebuffer18142",
  "rebuffer18143",
  "rebuffer18144",
  "rebuffer18145",
  "rebuffer18147",
  "rebuffer18150",
  "rebuffer18151",
  "rebuffer18153",
  "rebuffer18154",
  "rebuffer18155",
  "rebuffer18158",
  "rebuffer18159",
  "rebuffer18164",
  "rebuffer18167",
  "rebuffer19351",
  "rebuffer19813",
  "rebuffer19886",
  "rebuffer20153",
  "rebuffer20191",
  "rebuffer20207",
  "rebuffer20238",
  "rebuffer20240",
  "rebuffer20243",
  "rebuffer20302",
  "rebuffer20498",
  "rebuffer20545",
  "rebuffer20546",
  "rebuffer20548",
  "rebuffer20553",
  "rebuffer20559",
  "rebuffer20561",
  "rebuffer20562",
  "rebuffer20566",
  "rebuffer20571",
  "rebuffer20573",
  "rebuffer20576",
  "rebuffer20577",
  "rebuffer20583",
  "rebuffer20584",
  "rebuffer20588",
  "rebuffer20598",
  "rebuffer20599",
  "rebuffer20604",
  "rebuffer20608",
  "rebuffer20609",
  "rebuffer20613",
  "rebuffer20614",
  "rebuffer20617",
  "rebuffer20619",
  "rebuffer20623",
  "rebuffer20625",
  "rebuffer20626",
  "rebuffer20641",
  "rebuffer20645",
  "rebuffer20648",
  "rebuffer20650",
  "rebuffer20651",
  "rebuffer20653",
  "rebuffer20654",
  "rebuffer20658",
  "rebuffer20659",
  "rebuffer20660",
  "rebuffer20662",
  "rebuffer20663",
  "rebuffer20664",
  "rebuffer20666",
  "rebuffer20671",
  "rebuffer20672",
  "rebuffer20673",
  "rebuffer20674",
  "rebuffer20687",
  "rebuffer20688",
  "rebuffer20689",
  "rebuffer20694",
  "rebuffer20695",
  "rebuffer20705",
  "rebuffer20707",
  "rebuffer20716",
  "rebuffer20717",
  "rebuffer20718",
  "rebuffer20719",
  "rebuffer20724",
  "rebuffer20727",
  "rebuffer20728",
  "rebuffer20729",
  "rebuffer20736",
  "rebuffer20738",
  "rebuffer20741",
  "rebuffer20746",
  "rebuffer20748",
  "rebuffer20751",
  "rebuffer21628",
  "rebuffer21741",
  "rebuffer21752",
  "rebuffer21761",
  "rebuffer21780",
  "rebuffer21791",
  "rebuffer2182",
  "rebuffer22092",
  "rebuffer22094",
  "rebuffer22130",
  "rebuffer22132",
  "rebuffer22163",
  "rebuffer22168",
  "rebuffer22229",
  "rebuffer22230",
  "rebuffer22231",
  "rebuffer22241",
  "rebuffer22271",
  "rebuffer22295",
  "rebuffer22296",
  "rebuffer223",
  "rebuffer22303",
  "rebuffer22309",
  "rebuffer22311",
  "rebuffer22314",
  "rebuffer22315",
  "rebuffer22316",
  "rebuffer22317",
  "rebuffer22318",
  "rebuffer22319",
  "rebuffer22320",
  "rebuffer22321",
  "rebuffer22322",
  "rebuffer22323",
  "rebuffer22324",
  "rebuffer22325",
  "rebuffer22328",
  "rebuffer22359",
  "rebuffer22362",
  "rebuffer22416",
  "rebuffer22432",
  "rebuffer22733",
  "rebuffer22738",
  "rebuffer22742",
  "rebuffer22745",
  "rebuffer22746",
  "rebuffer22748",
  "rebuffer22771",
  "rebuffer22774",
  "rebuffer22783",
  "rebuffer22786",
  "rebuffer22787",
  "rebuffer22804",
  "rebuffer22806",
  "rebuffer22830",
  "rebuffer22833",
  "rebuffer22834",
  "rebuffer22842",
  "rebuffer22848",
  "rebuffer22852",
  "rebuffer22858",
  "rebuffer22859",
  "rebuffer22867",
  "rebuffer22939",
  "rebuffer22940",
  "rebuffer22945",
  "rebuffer230",
  "rebuffer245",
  "rebuffer24789",
  "rebuffer24793",
  "rebuffer24796",
  "rebuffer24797",
  "rebuffer24844",
  "rebuffer24846",
  "rebuffer24848",
  "rebuffer24849",
  "rebuffer24853",
  "rebuffer24855",
  "rebuffer24859",
  "rebuffer24864",
  "rebuffer24865",
  "rebuffer24870",
  "rebuffer24873",
  "rebuffer24874",
  "rebuffer24875",
  "rebuffer24876",
  "rebuffer24877",
  "rebuffer24878",
  "rebuffer24894",
  "rebuffer24896",
  "rebuffer24899",
  "rebuffer249",
  "rebuffer24902",
  "rebuffer24905",
  "rebuffer253",
  "rebuffer256",
  "rebuffer25648",
  "rebuffer258",
  "rebuffer25900",
  "rebuffer25905",
  "rebuffer25906",
  "rebuffer25914",
  "rebuffer26279",
  "rebuffer26280",
  "rebuffer26285",
  "rebuffer26380",
  "rebuffer26398",
  "rebuffer26416",
  "rebuffer26459",
  "rebuffer26460",
  "rebuffer26484",
  "rebuffer26485",
  "rebuffer26517",
  "rebuffer26606",
  "rebuffer26610",
  "rebuffer26613",
  "rebuffer26685",
  "rebuffer26686",
  "rebuffer26698",
  "rebuffer26699",
  "rebuffer26705",
  "rebuffer26719",
  "rebuffer2707",
  "rebuffer271",
  "rebuffer2710",
  "rebuffer27263",
  "rebuffer27264",
  "rebuffer27265",
  "rebuffer27268",
  "rebuffer27269",
  "rebuffer27270",
  "rebuffer27274",
  "rebuffer27275",
  "rebuffer27276",
  "rebuffer27278",
  "rebuffer27282",
  "rebuffer27283",
  "rebuffer27285",
  "rebuffer27286",
  "rebuffer27288",
  "rebuffer27290",
  "rebuffer27291",
  "rebuffer27292",
  "rebuffer273",
  "rebuffer27312",
  "rebuffer27313",
  "rebuffer27314",
  "rebuffer27316",
  "rebuffer27317",
  "rebuffer27323",
  "rebuffer27324",
  "rebuffer27325",
  "rebuffer27326",
  "rebuffer27327",
  "rebuffer27329",
  "rebuffer27330",
  "rebuffer27332",
  "rebuffer27333",
  "rebuffer27334",
  "rebuffer27335",
  "rebuffer27337",
  "rebuffer27338",
  "rebuffer27340",
  "rebuffer27341",
  "rebuffer27391",
  "rebuffer277",
  "rebuffer27836",
  "rebuffer27910",
  "rebuffer27911",
  "rebuffer27934",
  "rebuffer27941",
  "rebuffer292",
  "rebuffer40125",
  "rebuffer40126",
  "rebuffer40141",
  "rebuffer40142",
  "rebuffer40143",
  "rebuffer40200",
  "rebuffer40201",
  "rebuffer40202",
  "rebuffer40297",
  "rebuffer40311",
  "rebuffer40328",
  "rebuffer405",
  "rebuffer40710",
  "rebuffer40713",
  "rebuffer40714",
  "rebuffer40715",
  "rebuffer40716",
  "rebuffer40718",
  "rebuffer40719",
  "rebuffer40720",
  "rebuffer40721",
  "rebuffer40722",
  "rebuffer40738",
  "rebuffer40740",
  "rebuffer40744",
  "rebuffer40753",
  "rebuffer40762",
  "rebuffer40788",
  "rebuffer40789",
  "rebuffer40791",
  "rebuffer408",
  "rebuffer413",
  "rebuffer418",
  "rebuffer424",
  "rebuffer426",
  "rebuffer4819",
  "rebuffer4902",
  "rebuffer4904",
  "rebuffer4915",
  "rebuffer737",
  "rebuffer738",
  "rebuffer742",
  "rebuffer757",
  "rebuffer765",
  "rebuffer7656",
  "rebuffer7658",
  "rebuffer7727",
  "rebuffer7771",
  "rebuffer7944",
  "rebuffer796",
  "rebuffer7982",
  "rebuffer8009",
  "rebuffer804",
  "rebuffer8042",
  "rebuffer8043",
  "rebuffer813",
  "rebuffer815",
  "rebuffer818",
  "rebuffer822",
  "rebuffer834",
  "rebuffer841",
  "rebuffer842",
  "rebuffer843",
  "rebuffer846",
  "rebuffer854",
  "rebuffer858",
  "rebuffer867",
  "rebuffer873",
  "rebuffer9015",
  "rebuffer9021",
  "rebuffer924",
  "rebuffer927",
  "rebuffer933",
  "rebuffer9395",
  "rebuffer943",
  "rebuffer944",
  "rebuffer945",
  "rebuffer946",
  "rebuffer948",
  "rebuffer965",
  "rebuffer967",
  "rebuffer9769",
  "rebuffer9773",
  "rebuffer9784",
  "rebuffer9797",
  "rebuffer9798",
  "rebuffer9804",
  "rebuffer9821",
  "rebuffer9822",
  "rebuffer9823",
  "rebuffer9824",
  "rebuffer9825",
  "rebuffer9826",
  "rebuffer9827",
  "rebuffer9830",
  "rebuffer992",
  "rebuffer999",
  "remap26797",
  "remap26798",
  "remap26878",
  "remap26879",
  "remap26915",
  "remap26923",
  "remap26924",
  "remap26930",
  "remap26931",
  "remap26932",
  "remap27054",
  "remap27102",
  "remap27103",
  "remap27104",
  "remap27107",
  "remap27119",
  "remap27154",
  "remap27155",
  "remap27187",
  "remap27188",
  "remap27245",
  "remap28074",
  "remap28075",
  "remap28076",
  "remap28111",
  "remap28112",
  "remap28113",
  "remap28128",
  "remap28164",
  "remap28165",
  "remap28166",
  "remap28235",
  "remap28236",
  "remap28237",
  "remap30019",
  "remap30052",
  "remap30101",
  "remap30186",
  "remap30187",
  "remap30268",
  "remap30269",
  "remap30270",
  "remap30282",
  "remap30283",
  "remap30284",
  "remap30285",
  "remap30295",
  "remap30296",
  "remap30297",
  "remap30316",
  "remap30317",
  "remap30318",
  "remap30320",
  "remap30321",
  "remap30323",
  "remap30335",
  "remap30345",
  "remap30346",
  "remap30347",
  "remap30353",
  "remap30355",
  "remap30448",
  "remap30449",
  "remap30475",
  "remap30476",
  "remap30477",
  "remap30483",
  "remap30487",
  "remap30488",
  "remap30489",
  "remap30511",
  "remap30512",
  "remap30513",
  "remap30514",
  "remap30515",
  "remap40556",
  "remap40557",
  "remap40573",
  "remap40581",
  "remap40582",
  "remap40583",
  "remap40599",
  "remap40600",
  "remap40601",
  "remap40881",
  "remap40882",
  "remap40885",
  "remap40886",
  "remap40906",
  "remap40907",
  "remap40908",
  "remap40909",
  "remap40960",
  # registers added by the patch, 17
  "clip_event_q[0]$_DFF_P_",
  "clip_event_q[1]$_DFF_P_",
  "clip_event_q[2]$_DFF_P_",
  "clip_event_q[3]$_DFF_P_",
  "clip_event_q[4]$_DFF_P_",
  "clip_event_q[5]$_DFF_P_",
  "clip_event_q[6]$_DFF_P_",
  "clip_event_q[7]$_DFF_P_",
  "u_regs.clip_q[0]$_DFF_P_",
  "u_regs.clip_q[1]$_DFF_P_",
  "u_regs.clip_q[2]$_DFF_P_",
  "u_regs.clip_q[3]$_DFF_P_",
  "u_regs.clip_q[4]$_DFF_P_",
  "u_regs.clip_q[5]$_DFF_P_",
  "u_regs.clip_q[6]$_DFF_P_",
  "u_regs.clip_q[7]$_DFF_P_",
  "u_regs.irq_en_q[6]$_DFFE_PP_",
  # spare flops, 64
  "spare_apb_slave_16",
  "spare_apb_slave_17",
  "spare_dac_capture_16",
  "spare_dac_capture_17",
  "spare_dac_capture_33",
  "spare_dac_capture_34",
  "spare_dac_output_16",
  "spare_dac_output_17",
  "spare_engine_16",
  "spare_engine_17",
  "spare_engine_33",
  "spare_engine_34",
  "spare_engine_50",
  "spare_engine_51",
  "spare_engine_coefficients_16",
  "spare_engine_coefficients_17",
  "spare_engine_coefficients_33",
  "spare_engine_coefficients_34",
  "spare_engine_gradient_16",
  "spare_engine_gradient_17",
  "spare_engine_gradient_33",
  "spare_engine_gradient_34",
  "spare_engine_gradient_50",
  "spare_engine_gradient_51",
  "spare_engine_window_16",
  "spare_engine_window_17",
  "spare_engine_window_33",
  "spare_engine_window_34",
  "spare_engine_window_50",
  "spare_engine_window_51",
  "spare_lb_capture_16",
  "spare_lb_capture_17",
  "spare_lb_capture_33",
  "spare_lb_capture_34",
  "spare_lb_capture_50",
  "spare_lb_capture_51",
  "spare_regs_16",
  "spare_regs_17",
  "spare_regs_33",
  "spare_regs_34",
  "spare_regs_50",
  "spare_regs_51",
  "spare_tap_banks_16",
  "spare_tap_banks_17",
  "spare_tap_banks_33",
  "spare_tap_banks_34",
  "spare_tap_loader_16",
  "spare_tap_loader_17",
  "spare_tap_loader_33",
  "spare_tap_loader_34",
  "spare_window_101",
  "spare_window_102",
  "spare_window_118",
  "spare_window_119",
  "spare_window_16",
  "spare_window_17",
  "spare_window_33",
  "spare_window_34",
  "spare_window_50",
  "spare_window_51",
  "spare_window_67",
  "spare_window_68",
  "spare_window_84",
  "spare_window_85",
]
