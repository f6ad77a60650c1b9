# Hopeite-OFDR chip, release 1.1: the frame check byte, made as an ECO on
# the routed release 1.0 database
include = "signoff/hopeite.common.toml"
design = "eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# memory BIST with one macro output bit stuck, on the patched bench
[[extra_bench]]
top = "hopeite_tb"
files = ["build/eco/src/tb/hopeite_tb.sv", "build/eco/src/tb/hopeite_bist_faults.sv"]
plusargs = ["+test=bistfail"]
timescale = "1ns/1ps"

# ---- written by flow/scripts/eco_frozen.py from the ECO's lists
# the release 1.0 database as the start; the lists come from the ECO's run
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2"]
reason = "the ECO removes the gates that its new logic leaves without loads and the fillers under its new cells, and puts its 8 new check flops on leaf clock nets that have room"
except = [
  "u_core/u_result/_7599_",
  "u_core/u_result/_7598_",
  "u_core/u_result/_6688_",
  "u_core/u_result/_6687_",
  "u_core/u_result/_6686_",
  "u_core/u_result/_7025_",
  "u_core/u_result/_7027_",
  "u_core/u_result/_7026_",
  "u_core/u_result/_7024_",
  "u_core/u_result/_6685_",
  "u_core/u_result/_6679_",
  "u_core/u_result/_7063_",
  "u_core/u_result/_7062_",
  "u_core/u_result/_6684_",
  "u_core/u_result/_7068_",
  "u_core/u_result/_6681_",
  "u_core/u_result/_7084_",
  "u_core/u_result/_7067_",
  "u_core/u_result/_6683_",
  "u_core/u_result/_7082_",
  "u_core/u_result/_7647_",
  "u_core/u_result/_7589_",
  "u_core/u_result/_7588_",
  "u_core/u_result/_6678_",
  "u_core/u_result/_6677_",
  "u_core/u_result/_7586_",
  "u_core/u_result/_7023_",
  "u_core/u_result/_4974_",
  "u_core/u_result/_4966_",
  "u_core/u_result/_7628_",
  "u_core/u_result/_7627_",
  "u_core/u_result/_7626_",
  "u_core/u_result/_7624_",
  "u_core/u_result/_7623_",
  "u_core/u_result/_7622_",
  "u_core/u_result/_7621_",
  "u_core/u_result/_7620_",
  "u_core/u_result/_7617_",
  "u_core/u_result/_7619_",
  "u_core/u_result/_7616_",
  "u_core/u_result/_7615_",
  "u_core/u_result/_7611_",
  "u_core/u_result/_7607_",
  "u_core/u_result/_7606_",
  "u_core/u_result/_7737_",
  "u_core/u_result/_7736_",
  "u_core/u_result/_7735_",
  "u_core/u_result/_7734_",
  "u_core/u_result/_7730_",
  "u_core/u_result/_7729_",
  "u_core/u_result/_7728_",
  "u_core/u_result/_7727_",
  "u_core/u_result/_7733_",
  "u_core/u_result/_7732_",
  "u_core/u_result/_7777_",
  "u_core/u_result/_7776_",
  "u_core/u_result/_7775_",
  "u_core/u_result/_7774_",
  "u_core/u_result/_7773_",
  "u_core/u_result/_7772_",
  "u_core/u_result/_7771_",
  "u_core/u_result/_7770_",
  "u_core/u_result/_7767_",
  "u_core/u_result/_7769_",
  "u_core/u_result/_7766_",
  "u_core/u_result/_7765_",
  "u_core/u_result/_7764_",
  "u_core/u_result/_7763_",
  "u_core/u_result/_7762_",
  "u_core/u_result/_6680_",
  "u_core/u_result/_7801_",
  "u_core/u_result/_7800_",
  "u_core/u_result/_7799_",
  "u_core/u_result/_7798_",
  "u_core/u_result/_7797_",
  "u_core/u_result/_7796_",
  "u_core/u_result/_7795_",
  "u_core/u_result/_7794_",
  "u_core/u_result/_7793_",
  "u_core/u_result/_7850_",
  "u_core/u_result/_7849_",
  "u_core/u_result/_7848_",
  "u_core/u_result/_7847_",
  "u_core/u_result/_7846_",
  "u_core/u_result/_7845_",
  "u_core/u_result/_7604_",
  "u_core/u_result/_7843_",
  "u_core/u_result/_7842_",
  "u_core/u_result/_7841_",
  "u_core/u_result/_7840_",
  "u_core/u_result/_7838_",
  "u_core/u_result/_7839_",
  "u_core/u_result/_7837_",
  "u_core/u_result/_7835_",
  "u_core/u_result/_7836_",
  "u_core/u_result/_7834_",
  "u_core/u_result/_7867_",
  "u_core/u_result/_7866_",
  "u_core/u_result/fanout9689",
  "u_core/u_result/_7865_",
  "u_core/u_result/_7864_",
  "u_core/u_result/_7863_",
  "u_core/u_result/_7862_",
  "u_core/u_result/_7861_",
  "u_core/u_result/_7860_",
  "u_core/u_result/_7859_",
  "u_core/u_result/_7858_",
  "u_core/u_result/_7857_",
  "u_core/u_result/_7856_",
  "u_core/u_result/_7854_",
  "u_core/u_result/_7855_",
  "u_core/u_result/_7853_",
  "u_core/u_result/_7851_",
  "u_core/u_result/_7852_",
  "u_core/u_result/_7896_",
  "u_core/u_result/_7895_",
  "u_core/u_result/_7894_",
  "u_core/u_result/_7893_",
  "u_core/u_result/_7892_",
  "u_core/u_result/_7891_",
  "u_core/u_result/_7603_",
  "u_core/u_result/_7083_",
  "u_core/u_result/_7890_",
  "u_core/u_result/_7889_",
  "u_core/u_result/_7888_",
  "u_core/u_result/_7887_",
  "u_core/u_result/_7618_",
  "u_core/u_result/_7885_",
  "u_core/u_result/_7886_",
  "u_core/u_result/_7884_",
  "u_core/u_result/_7882_",
  "u_core/u_result/_7883_",
  "u_core/u_result/_7881_",
  "u_core/u_result/_7844_",
  "u_core/u_result/_7917_",
  "u_core/u_result/_7916_",
  "u_core/u_result/_7915_",
  "u_core/u_result/_7914_",
  "u_core/u_result/_7913_",
  "u_core/u_result/_7609_",
  "u_core/u_result/_7608_",
  "u_core/u_result/_7731_",
  "u_core/u_result/_7605_",
  "u_core/u_result/_7912_",
  "u_core/u_result/_7911_",
  "u_core/u_result/_7910_",
  "u_core/u_result/_7613_",
  "u_core/u_result/_7612_",
  "u_core/u_result/_7909_",
  "u_core/u_result/_7908_",
  "u_core/u_result/_7907_",
  "u_core/u_result/_7906_",
  "u_core/u_result/_7768_",
  "u_core/u_result/_7904_",
  "u_core/u_result/_7905_",
  "u_core/u_result/fanout9686",
  "u_core/u_result/_7903_",
  "u_core/u_result/_7902_",
  "u_core/u_result/_7601_",
  "u_core/u_result/_7600_",
  "u_core/u_result/_7901_",
  "u_core/u_result/fanout8867",
  "FILLER_386_3559",
  "FILLER_387_3563",
  "FILLER_387_3555",
  "FILLER_388_3548",
  "FILLER_388_3540",
  "FILLER_387_3571",
  "FILLER_388_3556",
  "FILLER_387_3543",
  "FILLER_387_3535",
  "FILLER_389_3549",
  "FILLER_389_3541",
  "FILLER_390_3553",
  "FILLER_390_3545",
  "FILLER_388_3527",
  "FILLER_388_3519",
  "FILLER_388_3571",
  "FILLER_386_3567",
  "FILLER_392_3371",
  "FILLER_392_3367",
  "FILLER_392_3359",
  "FILLER_392_3351",
  "FILLER_392_3343",
  "FILLER_392_3335",
  "FILLER_384_3511",
  "FILLER_384_3503",
  "FILLER_384_3495",
  "FILLER_384_3487",
  "FILLER_385_3528",
  "FILLER_385_3520",
  "FILLER_347_3612",
  "FILLER_347_3604",
  "FILLER_347_3596",
  "FILLER_347_3588",
  "FILLER_347_3580",
  "FILLER_403_3834",
  "FILLER_403_3826",
  "FILLER_403_3818",
  "FILLER_403_3810",
  "FILLER_403_3802",
  "FILLER_386_3575",
  "FILLER_346_3612",
  "FILLER_346_3604",
  "FILLER_346_3596",
  "FILLER_346_3588",
  "FILLER_346_3580",
  "FILLER_388_3532",
  "FILLER_408_3805",
  "FILLER_408_3797",
  "FILLER_408_3789",
  "FILLER_408_3781",
  "FILLER_408_3773",
  "FILLER_385_3569",
  "FILLER_385_3565",
  "FILLER_387_3585",
  "FILLER_387_3577",
  "FILLER_392_3541",
  "FILLER_392_3533",
  "FILLER_385_3575",
  "FILLER_386_3583",
  "FILLER_390_3567",
  "FILLER_390_3565",
  "FILLER_390_3561",
  "FILLER_345_3614",
  "FILLER_345_3606",
  "FILLER_345_3598",
  "FILLER_345_3590",
  "FILLER_345_3582",
  "FILLER_385_3583",
  "FILLER_385_3587",
  "FILLER_392_3569",
  "FILLER_392_3565",
  "FILLER_384_3580",
  "FILLER_393_3568",
  "FILLER_392_3576",
  "FILLER_383_3577",
  "FILLER_383_3569",
  "FILLER_383_3561",
  "FILLER_388_3511",
  "FILLER_384_3564",
  "FILLER_384_3556",
  "FILLER_390_3590",
  "FILLER_385_3554",
  "FILLER_385_3546",
  "FILLER_388_3579",
  "FILLER_393_3576",
  "FILLER_383_3585",
  "FILLER_382_3575",
  "FILLER_382_3573",
  "FILLER_382_3565",
  "FILLER_382_3580",
  "FILLER_384_3548",
  "FILLER_392_3584",
  "FILLER_388_3500",
  "FILLER_386_3591",
  "FILLER_388_3492",
  "FILLER_393_3584",
  "FILLER_383_3553",
  "FILLER_383_3545",
  "FILLER_392_3557",
  "FILLER_392_3549",
  "FILLER_393_3560",
  "FILLER_392_3520",
  "FILLER_393_3552",
  "FILLER_394_3523",
  "FILLER_395_3546",
  "FILLER_395_3542",
  "FILLER_395_3534",
  "FILLER_382_3604",
  "FILLER_382_3596",
  "FILLER_382_3588",
  "FILLER_391_3524",
  "FILLER_391_3520",
  "FILLER_385_3625",
  "FILLER_385_3617",
  "FILLER_379_3584",
  "FILLER_379_3576",
  "FILLER_393_3544",
  "FILLER_386_3614",
  "FILLER_381_3604",
  "FILLER_381_3600",
  "FILLER_389_3490",
  "FILLER_344_3612",
  "FILLER_344_3604",
  "FILLER_344_3596",
  "FILLER_344_3588",
  "FILLER_344_3580",
  "FILLER_387_3647",
  "FILLER_390_3606",
  "FILLER_390_3598",
  "FILLER_343_3610",
  "FILLER_343_3602",
  "FILLER_343_3594",
  "FILLER_343_3586",
  "FILLER_343_3578",
  "FILLER_382_3554",
  "FILLER_382_3546",
  "FILLER_388_3650",
  "FILLER_388_3642",
  "FILLER_385_3502",
  "FILLER_379_3592",
  "FILLER_393_3609",
  "FILLER_393_3601",
  "FILLER_387_3617",
  "FILLER_387_3613",
  "FILLER_388_3484",
  "FILLER_394_3602",
  "FILLER_394_3594",
  "FILLER_395_3526",
  "FILLER_395_3518",
  "FILLER_387_3663",
  "FILLER_387_3655",
  "FILLER_383_3495",
  "FILLER_387_3631",
  "FILLER_394_3507",
  "FILLER_385_3646",
  "FILLER_385_3638",
  "FILLER_396_3567",
  "FILLER_396_3563",
  "FILLER_396_3547",
  "FILLER_396_3539",
  "FILLER_392_3489",
  "FILLER_385_3489",
  "FILLER_394_3515",
  "FILLER_386_3661",
  "FILLER_381_3571",
  "FILLER_395_3510",
  "FILLER_388_3468",
  "FILLER_388_3460",
  "FILLER_383_3503",
  "FILLER_379_3610",
  "FILLER_388_3663",
  "FILLER_386_3669",
  "FILLER_384_3471",
  "FILLER_385_3471",
  "FILLER_394_3531",
  "FILLER_381_3461",
  "FILLER_381_3453",
  "FILLER_392_3481",
  "FILLER_394_3494",
  "FILLER_394_3492",
  "FILLER_394_3484",
  "FILLER_395_3493",
  "FILLER_394_3476",
  "FILLER_381_3494",
  "FILLER_384_3519",
  "FILLER_398_3516",
  "FILLER_398_3508",
  "FILLER_396_3531",
  "FILLER_392_3466",
  "FILLER_392_3458",
  "FILLER_392_3450",
  "FILLER_384_3463",
  "FILLER_389_3466",
  "FILLER_385_3457",
  "FILLER_385_3453",
  "FILLER_384_3447",
  "FILLER_380_3460",
  "FILLER_380_3452",
  "FILLER_393_3457",
  "FILLER_393_3449",
  "FILLER_397_3544",
  "FILLER_382_3477",
  "FILLER_382_3475",
  "FILLER_382_3467",
  "FILLER_389_3444",
  "FILLER_396_3555",
  "FILLER_400_3534",
  "FILLER_397_3568",
  "FILLER_397_3560",
  "FILLER_394_3553",
  "FILLER_394_3549",
  "FILLER_399_3505",
  "FILLER_391_3634",
  "FILLER_384_3439",
  "FILLER_394_3440",
  "FILLER_394_3438",
  "FILLER_394_3430",
  "FILLER_397_3584",
  "FILLER_397_3515",
  "FILLER_397_3576",
  "FILLER_398_3471",
  "FILLER_398_3463",
  "FILLER_391_3437",
  "FILLER_391_3429",
  "FILLER_395_3441",
  "FILLER_395_3433",
  "FILLER_397_3509",
  "FILLER_397_3501",
  "FILLER_384_3431",
  "FILLER_384_3423",
  "FILLER_400_3550",
  "FILLER_400_3542",
  "FILLER_400_3620",
  "FILLER_400_3612",
  "FILLER_390_3403",
  "FILLER_399_3513",
  "FILLER_399_3548",
  "FILLER_398_3570",
  "FILLER_398_3562",
  "FILLER_381_3444",
  "FILLER_381_3436",
  "FILLER_394_3422",
  "FILLER_400_3512",
  "FILLER_382_3434",
  "FILLER_382_3432",
  "FILLER_382_3424",
  "FILLER_384_3455",
  "FILLER_381_3428",
  "FILLER_397_3605",
  "FILLER_380_3433",
  "FILLER_380_3425",
  "FILLER_381_3420",
  "FILLER_381_3412",
  "FILLER_384_3388",
  "FILLER_384_3380",
  "FILLER_398_3603",
  "FILLER_396_3468",
  "FILLER_394_3636",
  "FILLER_394_3628",
  "FILLER_394_3610",
  "FILLER_397_3468",
  "FILLER_396_3644",
  "FILLER_401_3505",
  "FILLER_398_3455",
  "FILLER_400_3570",
  "FILLER_400_3566",
  "FILLER_400_3558",
  "FILLER_385_3389",
  "FILLER_385_3387",
  "FILLER_385_3379",
  "FILLER_396_3637",
  "FILLER_396_3635",
  "FILLER_386_3383",
  "FILLER_383_3417",
  "FILLER_384_3359",
  "FILLER_384_3351",
  "FILLER_380_3412",
  "FILLER_380_3410",
  "FILLER_380_3406",
  "FILLER_400_3604",
  "FILLER_405_3514",
  "FILLER_405_3506",
  "FILLER_386_3405",
  "FILLER_386_3403",
  "FILLER_386_3395",
  "FILLER_389_3666",
  "FILLER_389_3658",
  "FILLER_384_3663",
  "FILLER_384_3372",
  "FILLER_397_3640",
  "FILLER_383_3370",
  "FILLER_392_3410",
  "FILLER_392_3402",
  "FILLER_377_3409",
  "FILLER_388_3376",
  "FILLER_388_3368",
  "FILLER_392_3397",
  "FILLER_392_3389",
  "FILLER_401_3622",
  "FILLER_401_3618",
  "FILLER_401_3610",
  "FILLER_382_3408",
  "FILLER_393_3399",
  "FILLER_393_3391",
  "FILLER_385_3689",
  "FILLER_385_3685",
  "FILLER_381_3404",
  "FILLER_387_3353",
  "FILLER_387_3345",
  "FILLER_383_3354",
  "FILLER_383_3346",
  "FILLER_388_3353",
  "FILLER_388_3345",
  "FILLER_382_3354",
  "FILLER_382_3346",
  "FILLER_385_3373",
  "FILLER_385_3369",
  "FILLER_387_3703",
  "FILLER_398_3419",
  "FILLER_382_3688",
  "FILLER_382_3680",
  "FILLER_396_3419",
  "FILLER_393_3383",
  "FILLER_384_3698",
  "FILLER_384_3694",
  "FILLER_381_3719",
  "FILLER_378_3705",
  "FILLER_378_3697",
  "FILLER_382_3719",
  "FILLER_380_3725",
  "FILLER_380_3717",
  "FILLER_377_3704",
  "FILLER_377_3696",
  "FILLER_392_3384",
  "FILLER_392_3376",
  "FILLER_393_3363",
  "FILLER_393_3359",
  "FILLER_393_3351",
  "FILLER_391_3359",
  "FILLER_391_3355",
  "FILLER_391_3347",
  "FILLER_395_3345",
  "FILLER_387_3337",
  "FILLER_388_3337",
  "FILLER_396_3342",
  "FILLER_391_3301",
  "FILLER_393_3280",
  "FILLER_373_3899",
  "FILLER_367_3992",
  "FILLER_366_4006",
  "FILLER_366_3998",
  "FILLER_371_4026",
  "FILLER_371_4018",
  "FILLER_367_4016",
  "FILLER_368_4023",
  "FILLER_368_4015",
  "FILLER_367_4024",
  "FILLER_366_4020",
  "FILLER_396_3035",
  "FILLER_358_4049",
  "FILLER_358_4041",
  "FILLER_357_4120",
  "FILLER_359_4152",
  "FILLER_371_4182",
  "FILLER_363_4163",
  "FILLER_358_4164",
  "FILLER_364_4183",
  "FILLER_359_4184",
  "FILLER_359_4176",
  "FILLER_396_2673",
  "FILLER_398_2649",
  "FILLER_398_2616",
  "FILLER_400_2286",
  "FILLER_387_3724",
  "u_core/u_result/crc\\[0\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[1\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[2\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[3\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[4\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[5\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[6\\]$_DFFE_PN0P_",
  "u_core/u_result/crc\\[7\\]$_DFFE_PN0P_",
]

# no existing cell moves, and only the nets whose pins changed are routed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 389
